Top route 01: clock tree, routing to M7 and GDS
===============================================

The placed top of Top placement 02 was taken through the clock tree, global and
detailed routing to M7 and the GDS merge with ``make lfe_top-final``. The stages are
the routed partition (``build/lfe_stage/pnr/final.gds``) with the partition's slow and
fast timing views. The top writes its own abstract of the partition (see Routing
below). Timing is read with ``flow/top/report_clock.tcl``, setup at SS and hold at SS
and FF, on placement estimates after the tree, on global routes, and on the
extracted parasitics of the routed layout.

.. image:: top_route_01.png
   :width: 240

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 10 7 9 16 7 10 6 13 8

   * - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - global route
     - DRC
     - cell area (um2)
     - SLVT
     - top register insertion, SS (ps)
     - skew, SS (ps)
   * - placement
     - +35.0
     - 0
     - +10.5
     - no overflow
     -
     - 2,348
     - 0
     - ideal
     - ideal
   * - clock tree
     - +13.3
     - 0
     - +7.9
     -
     -
     - 2,434
     - 0
     - 375 to 395
     - 21
   * - global route
     - +53.8
     - 0
     - +7.3
     - 2 edges over the adjusted capacity
     -
     - 2,500
     - 0
     - 368 to 404
     - 36
   * - detailed route, extracted
     - +73.9
     - 0
     - +8.6
     -
     - 0
     - 2,500
     - 0
     - 326 to 350
     - 24

Both global-route edges over the adjusted capacity still had free tracks, so no edge
was over its real capacity. Cell area counts cells without taps, fill and decaps. The
routed top has 17,803 such cells, 249,805 um of signal wire and 162,380 vias, and
1,218 hold buffers (100.3 um2, 4.0% of the cell area).

Clock arrival at the routed layout, midway between early and late:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - sinks
     - SS (ps)
     - FF (ps)
   * - ``clk_core`` pins of the four stages
     - 196 to 203
     - 123 to 130
   * - top ``clk_core`` registers
     - 326 to 350
     - 199 to 215
   * - staging SRAM clock pins
     - 361 to 380
     - 220 to 229
   * - ``pix_`` port registers
     - 337 to 349
     - 206 to 213
   * - ``wgt_`` port registers
     - 334 to 342
     - 204 to 211
   * - ``feat_`` port registers
     - 326 to 333
     - 204 to 206
   * - ``clk_reg`` registers
     - 80 to 83
     - 46 to 48

The partition's slow view gives 88 to 176 ps from its clock pin to its registers, so
its registers lie at about 284 to 379 ps, around the top's. The tree is later than the
specification's Clock insertion section plans (250 ps at the top registers and 100 ps
at the stage pins), because the farthest registers, under the input SRAMs, lie about
420 um of wire from the clock pin on the left edge of the elbow.

The worst ends of the routed layout:

.. code-block:: text

   worst slack max 73.9
   tns max 0.0
   worst slack min 8.6
   u_weight_loader.spare_data[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1269.3 1195.4   73.9 (MET)
   u_weight_loader.head_data[88]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  233.9  242.5    8.6 (MET)

Clock tree
----------

The tree is built without repair and bounded to 30 ps of skew on an LVT buffer tree
(``BUFx4`` to ``BUFx12f``), with clock pins under 70 ps at SS. The stages stay on
``clk_core``, and the tree balances their insertion delay from the partition's view
against the top's registers. The four staging SRAM clock pins are taken off the clock
before the tree is built (``flow/top/cts_prepare.tcl``). ``flow/top/cts_finish.tcl``
then hangs them on the register tree, sets ``::clock_tree_built``, reads the
constraints again so that the port budgets follow the mean register arrival, frees
``scan_en`` so that repair sees the shift paths, and repairs setup and hold.

The comparisons below were made with the partition's earlier routed database, and the
figures above with its newest. The SRAM clock pins were first connected straight to the
nearest tree net two levels above the registers. Their pins and wires of up to 85 um slowed one such net to a
360 ps slew, and its registers came out the latest of the tree. Each SRAM now has a
``BUFx4`` of its own beside its clock pin, fed from that net.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed, SS
     - SRAMs on tree nets
     - SRAMs on own buffers
   * - top ``clk_core`` registers
     - 312 to 383 ps
     - 307 to 333 ps
   * - ``feat_`` port registers
     - 313 to 374 ps
     - 314 to 327 ps
   * - ``pix_`` port registers
     - 314 to 368 ps
     - 319 to 331 ps
   * - worst setup slack
     - +92.6 ps
     - +104.5 ps

Two trials aimed at the planned insertion, and neither was kept. With the clock routed
on M6 and M7 alone, the top registers came about 20 ps earlier at global route (346 to
378 ps), with 15 ps less setup slack. With tree buffers up to 150 um apart, they came
about 30 ps earlier, but the link registers alone spread from 331 to 384 ps.

A hold margin of 10 ps took 2,505 hold buffers by global route (213 um2, 7.8% of the
cell area), which left nothing of the 8% that B0 may use. With 5 ps on top of the
constraints' 5 ps of hold uncertainty, 1,218 were needed (4.0%) and setup rose from
+72.1 to +87.8 ps.

Routing
-------

The partition's own abstract closes every layer that it uses over its whole area, pins
included. Pin access then failed before global routing on 534 stage pins:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_stage3/up_credit[0] (lfe_stage). 534 pins have none

The top therefore writes its own abstract from the partition's routed database, with
the shapes as they are (``flow/top/stage_views.tcl``). Each remaining fault was then
mended in turn:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - layout
     - router violations
   * - abstract bloated by the default factor, pixel pins at the notch edge
     - 180 (136 at the pixel pins, 44 at stage pins)
   * - unbloated abstract, pixel pins one M4 pitch inside the notch
     - 81 (68 at the pixel pins, 13 at stage pins and over the stages)
   * - pixel pins two M4 pitches inside the notch
     - 18 (17 at stage pins and over the stages, 1 at an output SRAM)
   * - no top M5 straps over the stages
     - 1 (M4 spacing where the output SRAMs abut)
   * - four rows between the output SRAMs
     - 0

The router counts the notch as a wide obstruction, so the pixel pins now end 96 nm
short of it, which clears the 72 nm that wide M4 needs. With the unbloated abstract,
the grid builder laid the top's M5 straps into the gaps of the stages' own M5.
``flow/top/pdn.tcl`` now places an M5 routing blockage over each stage while the grid
is built, and ``flow/top/pdn_finish.tcl`` removes it again. The top's M6 and M7 straps
run over the whole L and reach the stages' M5 supply pins through the stage grid's
vias. Abstracts closed inside but kept in detail within 1 or 3 um of the edge left 19
and 20 stage pins without an access point, because the detail was bloated into the
partition's supply straps beside them.

A 155 um wire met the 120 ps slew limit at global route and read 135.1 ps once
extracted (``rebuffer2782/A``). Repair now aims 20% under the slew limit, and the routed
layout has no slew, capacitance or fanout violation.

Layout
------

``6_final.gds`` holds the partition's GDS under ``lfe_stage`` (240,409 instances),
placed four times. The fakeram macros have no layout in the kit and stay empty, as in
the partition. The flow's own static analysis, fed over all M7 straps with its default
power estimate (27.0 mW), gave 0.60% drop on VDD and 0.63% on VSS. It is not the
sign-off figure, which uses the workload and the specification's macro powers. It also
noted three VDD and four VSS pin shapes of the stages, of negligible area, that no top
via reaches. The antenna check found no violation. The early sign-off runs on the
placed and the routed DEF each passed lock, placement (taps), constrained, exceptions
and sdc. ``make lfe_top-check-final`` holds the routed layout to the floorplan and scan targets
as well, and passes.

Not checked
-----------

Sign-off itself was not run, so DRC and LVS from the GDS, the power grid and IR drop
with the workload, port skew and timing in the ``shift`` mode are open. The flow timed
the functional mode only, with ``scan_en`` free. Flat timing across the hierarchy was
not run. SRAM paths rest on typical-only views and are estimates. Sign-off names the
partition's own abstract for the stage macro, while the top was built with its own,
which has the same size and pins but different obstructions.
