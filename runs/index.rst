Runs
====

Each row is one layout of the partition ``lfe_stage`` or of the top ``lfe_top`` at
1.0 GHz. The partition is placed with ``make -f tools/flow.mk lfe_stage-placed`` and
measured with ``lfe_stage-report`` (run P01 by the flow's own report after detailed
placement), with setup at SS and hold at FF on ideal clocks and estimated wires. It is
taken to GDS with ``make -f tools/flow.mk lfe_stage-final`` and measured with
``lfe_stage-route-report`` on extracted parasitics, where setup and hold are the worst
over SS and FF with propagated clocks. The top is made with ``make lfe_top-placed`` or
``make lfe_top-final`` on the partition's views of its time and measured with
``lfe_top-timing`` (R4 to R10 with ``STEP=6_final`` on the flow's extracted parasitics),
with setup at SS and hold at FF, on ideal clocks at placement and propagated clocks after
the tree.

Design area counts cells, taps and SRAMs, and cell area counts standard cells without
taps, fill and decaps. The DRC column gives the markers of the sign-off DRC deck, which
saw 36 of the partition's 135 windows and found only rules that stock blocks break too.
The detailed router's own violation count is not a DRC result and is given apart, as
router, where a record states it. The records are titled Stage placement and Stage
route with the partition's run number, and Top placement (P1, P2), Top placement 02
(P3), Top route 01 (R1), Top route 02 (R2, R3) and Top route 03 (R4 to R10) for the top,
whose outline is recorded in Top outline.

.. list-table::
   :header-rows: 1
   :widths: 8 8 26 10 8 8 8 8 10 8 8

   * - run
     - level
     - layout or change
     - stage reached
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
     - global route overflow
     - DRC count
     - design area (um2)
     - cell area (um2)
   * - stage P01
     - ``lfe_stage``
     - trial netlist (14,071 cells), die 79.812 x 141.75 um
     - detailed placement
     - +59.4
     - 0
     - -8.2
     - not run
     - not run
     - 6,192
     - not recorded
   * - stage P02
     - ``lfe_stage``
     - synthesis netlist (15,026 cells), die 85.374 x 141.75 um
     - detailed placement
     - +50.2
     - 0
     - -7.0
     - 0
     - not run
     - 6,245
     - not recorded
   * - stage P03
     - ``lfe_stage``
     - core 0.54 um in from the east and west edges, die 86.454 x 141.75 um
     - detailed placement
     - +39.5
     - 0
     - -8.0
     - not recorded
     - not run
     - 6,248
     - not recorded
   * - stage P04
     - ``lfe_stage``
     - chosen synthesis build (14,665 cells) in the floorplan of P03
     - detailed placement
     - +70.8
     - 0
     - -8.0
     - 0
     - not run
     - 6,259
     - not recorded
   * - stage R01
     - ``lfe_stage``
     - P04 placement, SRAM clock buffers halfway
     - GDS
     - +78.6
     - 0
     - +7.3
     - 0
     - router 0
     - 6,290
     - not recorded
   * - stage R02
     - ``lfe_stage``
     - pins moved, ICGx8DC gates
     - GDS, sign-off
     - +32.1
     - 0
     - +9.0
     - 0
     - 10,690 sign-off, router 0
     - 6,295
     - 2,673.7
   * - stage R03
     - ``lfe_stage``
     - clock pin at the middle of the south edge, leaves at 55 ps, SRAMs at leaf level
     - GDS, sign-off
     - +50.5
     - 0
     - +8.8
     - 0
     - 10,469 sign-off, router 0
     - 6,277
     - 2,656.3
   * - top P1
     - ``lfe_top``
     - stock placement, placed partition stand-in
     - placement
     - -343.9
     - -3,634.9
     - +2.5
     - not run
     - not run
     - not recorded
     - not recorded
   * - top P2
     - ``lfe_top``
     - setup repair before detailed placement
     - placement
     - -29.8
     - -49.8
     - +2.9
     - 2 tracks
     - not run
     - not recorded
     - 2,084
   * - top P3
     - ``lfe_top``
     - port reset synchronizers, top scan chains 4 and 5
     - placement
     - +35.0
     - 0
     - +10.5
     - 0
     - not run
     - not recorded
     - 2,348
   * - top R1
     - ``lfe_top``
     - clock tree, M6 and M7 grid, routing to M7 on the partition's R03
     - GDS
     - +73.9
     - 0
     - +8.6
     - 0
     - router 0
     - not recorded
     - 2,500
   * - top R2
     - ``lfe_top``
     - R1 rebuilt on the partition's unbloated abstract and final views
     - GDS
     - +109.7
     - 0
     - +10.0
     - 5 tracks
     - router 0
     - not recorded
     - 2,507.6
   * - top R3
     - ``lfe_top``
     - R2 with the sign-off fixes of Top route 02
     - GDS, sign-off
     - +80.3
     - 0
     - +11.3
     - 424 tracks
     - not recorded, router 0
     - not recorded
     - 2,506.1
   * - top R4
     - ``lfe_top``
     - R3 on the partition without the row-end flags, stock tree of LVT buffers
     - GDS
     - +87.6
     - not recorded
     - +8.3
     - 17
     - not run
     - not recorded
     - not recorded
   * - top R5
     - ``lfe_top``
     - own clock trunk, one branch from a root at the port to each region and partition
       pin
     - clock tree, placement estimate
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
   * - top R6
     - ``lfe_top``
     - SLVT tree buffers, BUFx4 to BUFx12f
     - GDS
     - +108.1
     - not recorded
     - +9.6
     - 9
     - not run
     - not recorded
     - not recorded
   * - top R7
     - ``lfe_top``
     - R6 with BUFx16f and BUFx24 added, SRAMs fed three levels up
     - GDS
     - +110.7
     - not recorded
     - +9.5
     - 19
     - not run
     - not recorded
     - not recorded
   * - top R8
     - ``lfe_top``
     - R6 with the SRAMs fed three levels up on SLVT buffers
     - GDS
     - +130.3
     - not recorded
     - +10.0
     - 12
     - not run
     - not recorded
     - not recorded
   * - top R9
     - ``lfe_top``
     - R8 with the leaf slew aimed at 55 ps
     - GDS
     - +124.7
     - not recorded
     - +13.3
     - 10
     - not run
     - not recorded
     - not recorded
   * - top R10
     - ``lfe_top``
     - R8 with a soft placement blockage over the notch strip
     - GDS
     - +111.6
     - not recorded
     - +7.2
     - 0
     - not run
     - not recorded
     - not recorded
   * - top R10'
     - ``lfe_top``
     - R10 settings on the partition of the partition bench findings
     - GDS
     - not recorded
     - not recorded
     - not recorded
     - 9 tracks (M2, M4, M6)
     - router 0
     - not recorded
     - not recorded
   * - top R11
     - ``lfe_top``
     - R10 on the RTL of the partition bench findings, with a soft blockage over the
       bottom band below stages 2 and 3 as well
     - GDS
     - not recorded
     - not recorded
     - not recorded
     - 1 track (M2)
     - router 0
     - not recorded
     - not recorded
   * - top R12
     - ``lfe_top``
     - R11 with the strip and band blockages made hard over the gaps between fixed taps
       before legalization
     - GDS
     - +95.8
     - 0
     - +11.6
     - 0
     - router 0
     - not recorded
     - 2,586.0
   * - top R13
     - ``lfe_top``
     - R12 with the strip and band soft again from the clock tree on
     - GDS
     - +116.5
     - 0
     - +6.5
     - 0
     - router 0
     - not recorded
     - 2,492.1
   * - stage A0
     - ``lfe_stage``
     - closing run at 75128bd, RTL with the partition bench findings
     - GDS, sign-off
     - +39.1
     - 0
     - +11.6
     - 0
     - 0
     - 6,261.7
     - 2,640.8
   * - top A0
     - ``lfe_top``
     - closing run at 75128bd, the layout of R13
     - GDS, sign-off
     - +119.0
     - 0
     - +2.6
     - 0
     - 0
     - not recorded
     - 2,492.1
   * - stage B0
     - ``lfe_stage``
     - B0 ECO on stage A0, 10 ps hold uncertainty, 90 ps on every net
     - GDS, sign-off
     - +39.1
     - 0
     - +11.2
     - incremental
     - 0
     - 6,278.5
     - 2,657.5
   * - top B0
     - ``lfe_top``
     - B0 ECO on top A0, timed on the partition's B0 views
     - GDS, sign-off
     - +119.8
     - 0
     - +6.6
     - incremental
     - 0
     - not recorded
     - 2,563.8
   * - stage HS
     - ``lfe_stage``
     - speed grade HS at 909 ps, closing run at e64a129 (HS)
     - GDS, sign-off
     - +16.0
     - 0
     - +11.5
     - 0
     - 0
     - not recorded
     - 2,904.7
   * - top HS
     - ``lfe_top``
     - speed grade HS on the partition's HS views, after its closing ECO (HS)
     - GDS, sign-off
     - +40.9
     - 0
     - +8.1
     - incremental
     - 0
     - not recorded
     - 2,843.1
   * - stage C0
     - ``lfe_stage``
     - revision C0, closing run at abdf092 (C0)
     - GDS, sign-off
     - +39.4
     - 0
     - +12.6
     - 0
     - 0
     - not recorded
     - 2,878.1
   * - top C0
     - ``lfe_top``
     - revision C0 on the partition's C0 views, after its closing ECO, closing run at abdf092 (C0)
     - GDS, sign-off
     - +46.4
     - 0
     - +9.1
     - incremental
     - 0
     - not recorded
     - 2,817.0
   * - stage C0s
     - ``lfe_stage``
     - C0's base with spare cells, closing run at cd5d34f (Spare cells in C0's base and revision C1)
     - GDS, sign-off
     - +38.5
     - 0
     - +8.2
     - 0
     - 0
     - not recorded
     - 2,898.2
   * - top C0s
     - ``lfe_top``
     - C0's base with spare cells, tie-high spares without a net, closing run at cd5d34f
     - GDS, sign-off
     - +115.6
     - 0
     - +6.3
     - incremental
     - 0
     - not recorded
     - 2,926.6
   * - top C1
     - ``lfe_top``
     - revision C1, metal-only ECO on top C0s, closing run at cd5d34f
     - GDS, sign-off
     - +115.6
     - 0
     - +6.3
     - incremental
     - 0
     - not recorded
     - 2,926.6
   * - stage C0t
     - ``lfe_stage``
     - C0's base with a net for each tie-high spare, closing run at 4025286; the same cells as stage C0s
     - GDS, sign-off
     - +38.5
     - 0
     - +8.2
     - 0
     - 0
     - not recorded
     - 2,898.2
   * - top C0t
     - ``lfe_top``
     - C0's base with a net for each tie-high spare, closing run at 4025286
     - GDS, sign-off
     - +86.7
     - 0
     - +5.2
     - incremental
     - 0
     - not recorded
     - 2,912.5
   * - top C1t
     - ``lfe_top``
     - revision C1 on top C0t, closing run at 4025286
     - GDS, sign-off
     - +86.7
     - 0
     - +5.2
     - incremental
     - 0
     - not recorded
     - 2,912.5
   * - top C0e
     - ``lfe_top``
     - top C0t and the clock ECO that sizes stage 1's pin leaf down to BUFx2, closing run at bb76674
     - GDS, sign-off
     - +86.7
     - 0
     - +5.2
     - incremental
     - 0
     - not recorded
     - 2,912.5
   * - top C1e
     - ``lfe_top``
     - revision C1 on top C0e, closing run at bb76674
     - GDS, sign-off
     - +86.7
     - 0
     - +5.2
     - incremental
     - 0
     - not recorded
     - 2,912.5
   * - stage C0k
     - ``lfe_stage``
     - stage C0t and the clock ECO that sizes four tree buffers down, closing run at ef7fe1c
     - GDS, sign-off
     - +41.2
     - 0
     - +7.4
     - 0
     - 0
     - not recorded
     - 2,897.9
   * - top C0k
     - ``lfe_top``
     - C0's top laid out on stage C0k's views, with the clock ECO that sizes three tree buffers down, closing run at ef7fe1c
     - GDS, sign-off
     - +52.9
     - 0
     - +8.2
     - incremental
     - 0
     - not recorded
     - 2,876.0
   * - top C1k
     - ``lfe_top``
     - revision C1 on top C0k, closing run at ef7fe1c
     - GDS, sign-off
     - +52.9
     - 0
     - +8.2
     - incremental
     - 0
     - not recorded
     - 2,876.0
   * - stage M
     - ``lfe_stage``
     - A0 partition from the mended RTL, mend run
     - GDS, sign-off
     - +85.0
     - 0
     - +9.7
     - not recorded
     - 0
     - not recorded
     - 2,650.3
   * - top M
     - ``lfe_top``
     - A0 top from the mended RTL on stage M, mend run
     - GDS, sign-off
     - +95.0
     - 0
     - +12.4
     - not recorded
     - 0
     - not recorded
     - 2,559.7
   * - stage B0m
     - ``lfe_stage``
     - B0 ECO on stage M, mend run
     - GDS, sign-off
     - +85.0
     - 0
     - +9.6
     - incremental
     - 0
     - not recorded
     - 2,681.7
   * - top B0m
     - ``lfe_top``
     - B0 ECO on top M, mend run
     - GDS, sign-off
     - +92.6
     - 0
     - +7.4
     - incremental
     - 0
     - not recorded
     - 2,632.6
   * - stage HSm
     - ``lfe_stage``
     - HS partition from the mended RTL, mend run
     - GDS, sign-off
     - +29.3
     - 0
     - +12.3
     - not recorded
     - 0
     - not recorded
     - 2,927.5
   * - top HSm
     - ``lfe_top``
     - HS top with its closing ECO, mend run
     - GDS, sign-off
     - +52.8
     - 0
     - +7.4
     - incremental
     - 0
     - not recorded
     - 2,869.4
   * - stage C0m
     - ``lfe_stage``
     - C0 partition with the far SRAM gates behind one buffer, and its clock ECO, mend run
     - GDS, sign-off
     - +47.8
     - 0
     - +9.0
     - not recorded
     - 0
     - not recorded
     - 2,890.5
   * - top C0m
     - ``lfe_top``
     - C0 top with its closing ECO, scan_mode free and no clock resizing, mend run
     - GDS, sign-off
     - +50.1
     - 0
     - +7.2
     - incremental
     - 0
     - not recorded
     - 2,912.5
   * - top C1m
     - ``lfe_top``
     - revision C1 on top C0m, enable read through two spare inverters, mend run
     - GDS, sign-off
     - +50.1
     - 0
     - +7.2
     - incremental
     - 0
     - not recorded
     - 2,912.5
   * - stage C2m
     - ``lfe_stage``
     - revision C2 on stage C0m, proved patch of 15 sources, mend run
     - GDS, sign-off
     - +47.3
     - 0
     - +9.0
     - incremental
     - 0
     - not recorded
     - 2,890.5
   * - top C2m
     - ``lfe_top``
     - revision C2 on top C1m, mend run
     - GDS, sign-off
     - +50.1
     - 0
     - +7.2
     - incremental
     - 0
     - not recorded
     - 2,912.5
   * - stage HSf
     - ``lfe_stage``
     - HS partition with its clock ECO, clock run
     - GDS, sign-off
     - +32.1
     - 0
     - +12.1
     - not recorded
     - 0
     - not recorded
     - 2,927.5
   * - top F
     - ``lfe_top``
     - A0 top with the partition clock feeds, clock run
     - GDS, sign-off
     - +65.0
     - 0
     - +9.2
     - not recorded
     - 0
     - not recorded
     - 2,568.0
   * - top B0f
     - ``lfe_top``
     - B0 ECO on top F, scan_mode free, clock run
     - GDS, sign-off
     - +64.0
     - 0
     - +7.0
     - incremental
     - 0
     - not recorded
     - 2,636.9
   * - top HSf
     - ``lfe_top``
     - HS top with the feeds, closing and clock ECOs, clock run
     - GDS, sign-off
     - +72.7
     - 0
     - +5.5
     - incremental
     - 0
     - not recorded
     - 2,907.6
   * - top C0f
     - ``lfe_top``
     - C0 top with the feeds, closing and clock ECOs, clock run
     - GDS, sign-off
     - +61.6
     - 0
     - +8.8
     - incremental
     - 0
     - not recorded
     - 3,003.3
   * - top C1f
     - ``lfe_top``
     - revision C1 on top C0f, clock run
     - GDS, sign-off
     - +61.6
     - 0
     - +8.8
     - incremental
     - 0
     - not recorded
     - 3,003.3
   * - top C2f
     - ``lfe_top``
     - revision C2 on top C1f with C2's abstract, clock run
     - GDS, sign-off
     - +61.6
     - 0
     - +8.8
     - incremental
     - 0
     - not recorded
     - 3,003.3

Row top R3 is the top of the first whole sign-off run (Top route 02): no scan bypass of the reset
synchronizers, port buffers held through repair, M6 and M7 straps at half the pitch, the
trimmed partition abstract and repairs 45% under the slew limit. Its sign-off gives
+76.4 ps of setup at SS and +13.5 ps of hold. Row stage R03 is the partition of that
run (Stage route 03), with +60.6 ps of setup at SS and +9.3 ps of hold at FF by
sign-off.

In top R12 the top's ``clk_core`` registers are clocked at 243.1 to 316.7 ps at SS, and
the partition pins at 134.5 to 143.1 ps (Top route 04, which also records R10' to R13).
Rows stage A0 to top B0 are the closing run of A0 closure and B0, and rows stage HS and
top HS the closing run of HS, where setup, TNS and hold are the sign-off command's worst
over both modes, hold at each revision's own uncertainty, and the DRC count is
sign-off's.

The project's own checks are recorded in Own checks, and the first synthesis of both
levels in First synthesis.

Revision C0's closing run, ``make signoff-c0`` from a clean checkout of commit abdf092,
is recorded in ``runs/c0.rst``, with its figures in ``runs/signoff.csv`` under
``lfe_stage_c0`` and ``lfe_top_c0``.

The release run of 1.2, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit acc6164, is recorded in the release notes (Release 1.2): SIGNOFF PASS for all
eight configurations, with every recorded figure equal.

The release run of 1.3, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit a7adf64 (221 minutes of wall time), is recorded in the release notes (Release
1.3), with excerpts of its reports in ``runs/release_1_3.rst``: SIGNOFF PASS for all
nine configurations, with every recorded figure equal.

The stage keys, tried with ``make handoff`` on the release build of 1.3, and CI's share
of cores, measured with one clean clone pinned to seven cores, are recorded in
``runs/stage_keys.rst``.

The closing runs of C0's base with spare cells and of revision C1, ``make signoff-c1``
from clean checkouts of commits cd5d34f, 4025286, bb76674 and ef7fe1c, are recorded in
``runs/c1.rst``. The second gives each tie-high spare a net of its own, the third adds
the top's clock ECO, and the fourth the clock ECO at both levels that sizes tree buffers
down until every sink lies in its window. The fourth's figures stand in
``runs/signoff.csv`` under ``lfe_stage_c0``, ``lfe_top_c0`` and ``lfe_top_c1``, where
they replace C0's figures of release 1.2 and those of the earlier runs. The partitions
of the first three runs are the same to the cell (rows stage C0s and stage C0t), and the
fourth's is theirs with four tree buffers sized down (row stage C0k).

Rows stage C0 to top C1k are the closing runs of C0 and C1, where setup, TNS and hold are
the sign-off command's worst over both modes at 10 ps of hold uncertainty, the DRC
count is sign-off's, and the tops' overflow column stands for the incremental routing
of their ECOs.

The closing run of revision C2, ``make signoff-c2`` from a clean checkout of commit
56dd7ac, is recorded in ``runs/c2.rst``, with its figures in ``runs/signoff.csv`` under
``lfe_stage_c2`` and ``lfe_top_c2``. A first closing run from commit e8d3fea was stopped
after the top's gate-level runs failed on the requantizer's assertion before reset (same
record). The clean build with the stage keys, in which every layout equals those of
release 1.3 and of C2's closing run, is recorded in ``runs/stage_keys.rst``.

The mend run, after the register-reset and single-word mends, is recorded in
``runs/mend_run.rst``: every level laid out again from the sources of commit c7deaf5 in a
clean clone and signed off with ``--record`` (rows stage M to top C2m, where setup, TNS and
hold are the sign-off command's worst over both modes and the DRC count is sign-off's).
Its figures replace the earlier ones in ``runs/signoff.csv``.

The clock run, after the partition clock feeds were added to the tops, is recorded in
``runs/clock_run.rst``: every level laid out again in a clean clone of commit 1fcbe6a and
signed off with ``--record``, then the tops that the mends after it changed rebuilt and
signed off again at 6f2bc0b and 06902f2 (rows stage HSf to top C2f, where setup, TNS and
hold are the sign-off command's worst over both modes and the DRC count is sign-off's).
Its figures replace the mend run's in ``runs/signoff.csv`` for every configuration.
