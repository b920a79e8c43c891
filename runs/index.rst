Runs
====

Each row is one layout of ``lfe_stage`` placed with ``make -f tools/flow.mk
lfe_stage-placed`` at 1.0 GHz and measured with ``lfe_stage-report`` (run 01 by the flow's
own report after detailed placement). Setup is timed at SS and hold at FF, with ideal
clocks and estimated wires. Design area counts cells, taps and SRAMs, and utilization is
that area over the core. The record of each run, titled Stage placement and its number,
gives its reasons and reports.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 12 9 6 9 9 10 8 7

   * - run
     - netlist
     - die (um)
     - stage reached
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
     - global route overflow
     - design area (um2)
     - utilization
     - SLVT
   * - 01
     - trial, 14,071 cells
     - 79.812 x 141.75
     - detailed placement
     - +59.4
     - 0
     - -8.2
     - not run
     - 6,192
     - 54.7%
     - not counted
   * - 02
     - synthesis, 15,026 cells
     - 85.374 x 141.75
     - detailed placement
     - +50.2
     - 0
     - -7.0
     - 0
     - 6,245
     - 51.6%
     - 3.8%
   * - 03
     - synthesis, 15,026 cells
     - 86.454 x 141.75
     - detailed placement
     - +39.5
     - 0
     - -8.0
     - not kept
     - 6,248
     - 51.6%
     - 2.9%
   * - 04
     - synthesis, 14,665 cells
     - 86.454 x 141.75
     - detailed placement
     - +70.8
     - 0
     - -8.0
     - 0
     - 6,259
     - 51.7%
     - 3.2%

Routed runs
-----------

Each row is one layout of ``lfe_stage`` taken to GDS with ``make -f tools/flow.mk
lfe_stage-final`` and measured with ``lfe_stage-route-report`` on extracted parasitics.
Setup and hold are the worst over SS and FF with propagated clocks. Insertion is the mean
clock arrival of the registers at SS. The records are titled Stage route and their number.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 9 6 9 9 8 10 8 7 9

   * - run
     - layout
     - stage reached
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
     - global route overflow
     - router violations
     - design area (um2)
     - utilization
     - SLVT
     - insertion (ps)
   * - 01
     - run 04 placement, SRAM clock buffers halfway
     - GDS
     - +78.6
     - 0
     - +7.3
     - 0
     - 0
     - 6,290
     - 52.0%
     - 4.3%
     - 158.6
   * - 02
     - pins moved, ICGx8DC gates
     - GDS, sign-off
     - +32.1
     - 0
     - +9.0
     - 0
     - 0
     - 6,295
     - 52.0%
     - 3.6%
     - 152.8
   * - 03
     - clock pin at the middle of the south edge, leaves at 55 ps, SRAMs at leaf level
     - GDS, sign-off
     - +50.5
     - 0
     - +8.8
     - 0
     - 0
     - 6,277
     - 51.9%
     - 4.2%
     - 141.0

Top runs
--------

Each row is one layout of ``lfe_top`` made with ``make lfe_top-placed`` or ``make
lfe_top-final`` on the partition's views of its time, measured with ``lfe_top-timing``.
Setup is at SS and hold at FF; clocks are ideal at placement and propagated after the
tree. The records are titled Top outline, Top placement and Top route.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 10 8 10 10 10 10

   * - run
     - layout
     - stage reached
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
     - global route overflow
     - router violations
     - cell area (um2)
   * - P1
     - stock placement, placed partition stand-in
     - placement
     - -343.9
     - -3,634.9
     - +2.5
     - not run
     - not run
     - not recorded
   * - P2
     - setup repair before detailed placement
     - placement
     - -29.8
     - -49.8
     - +2.9
     - 2
     - not run
     - not recorded
   * - P3
     - port reset synchronizers, top scan chains 4 and 5
     - placement
     - +35.0
     - 0
     - +10.5
     - 0
     - not run
     - 2,348
   * - R1
     - clock tree, M6 and M7 grid, routing to M7 on the partition's run 03
     - GDS
     - +73.9
     - 0
     - +8.6
     - 0
     - 0
     - 2,500
   * - R2
     - R1 rebuilt on the partition's unbloated abstract and final views
     - GDS
     - +109.7
     - 0
     - +10.0
     - 5 tracks
     - 0
     - 2,507.6

Row R3 is the top that was signed off (Top route 02): no scan bypass of the reset
synchronizers, port buffers held through repair, M6 and M7 straps at half the pitch, the
trimmed partition abstract and repairs 45% under the slew limit. Its sign-off gives
+76.4 ps of setup at SS and +13.5 ps of hold.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 10 8 10 10 10 10

   * - run
     - layout
     - stage reached
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
     - global route overflow
     - router violations
     - cell area (um2)
   * - R3
     - R2 with the sign-off fixes of Top route 02
     - GDS, sign-off
     - +80.3
     - 0
     - +11.3
     - 424 tracks
     - 0
     - 2,506.1

The project's own checks are recorded in Own checks, and the first synthesis of both
levels in First synthesis.
