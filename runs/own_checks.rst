Own checks
==========

The targets that the sign-off command does not measure, and the scan and reset checks
that the requirements ask of the project, are checked by the scripts in ``scripts/`` and
the two benches ``tb/scan_shift_tb.sv`` and ``tb/xprop_tb.sv``. The make targets are in
``tools/checks.mk``. ``make own-checks`` runs every check, and ``make own-checks-bad``
runs each check on its recorded bad input from ``tests/cases/``, where it must fail.
Each check prints one PASS or FAIL line with its figure, and a missing input, a crash or
a report that cannot be read ends as FAIL.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - target
     - check
     - input
     - rule
   * - ``check-scan-lfe_stage``, ``check-scan-lfe_top``
     - scan shift simulation
     - newest netlist of the level (top with the partition's netlist in each copy),
       kit cell models, SRAM models of ``tb/models``
     - every chain traced from ``scan_in`` to ``scan_out`` in the netlist, every scan
       flop on a chain, then 128 bits (walking one, walking zero, random) shifted
       through every chain with ``scan_mode`` and ``scan_en`` at 1, after a reset and
       40 idle cycles that close the clock gates
   * - ``check-xprop``
     - four-state reset simulation
     - top RTL
     - ``pix_tready``, ``feat_tvalid``, ``feat_tlast``, ``feat_tuser``, ``wgt_tready`` and
       ``reg_ack`` are 0 or 1 at every edge of both clocks from 40 ns into both resets,
       through 200 idle cycles and four register accesses; read data is known
   * - ``check-slvt-lfe_stage``, ``check-slvt-lfe_top``
     - SLVT share
     - newest of the final, placed and synthesized netlists
     - cells ending in ``_SL`` over all standard cells at most 28%; taps, fill, decaps
       and macros are not counted
   * - ``check-utilization``
     - partition utilization
     - newest of the final and placed DEF
     - cells, taps and macros over the core area within 50 to 54% (target 52%); fill
       and decap cells are not counted
   * - ``check-channels``
     - channels between partitions
     - top's DEF
     - gap between facing stage copies at most 12 um
   * - ``check-clock-lfe_stage``, ``check-clock-lfe_top``
     - insertion delay and skew
     - newest database after the clock tree, with the flow's SPEF where it has one
     - latency to every clock sink at SS within the windows of the Design specification,
       section Clock insertion (partition 120 to 180 ps; top 230 to 320 ps early to late
       for every ``clk_core`` sink of both levels, including the partition's internal
       latency, since the window was derived again in the A0 closure and the earlier
       220 to 280 ps stand in the results below); FF and ``clk_reg`` are reported with
       no target
   * - ``check-flat``
     - flat timing
     - each level's ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` from its
       sign-off run, the stage SPEF read once for each copy
     - setup at SS and hold at FF in ``func`` and ``shift``, WNS at least 0
   * - ``check-flat`` (``scripts/reset_ports.tcl``)
     - reset assertion to the forced ports
     - the top's ``layout/final.v`` and SPEF at SS and FF from its sign-off run, with the
       timer's clear-to-output arcs enabled
     - from each reset pin through its synchronizer's clear to ``pix_tready``,
       ``wgt_tready``, ``feat_tvalid`` and ``reg_ack``: pin to clear and synchronizer
       output to port each at most 1000 ps (Design specification, section Clocks, resets
       and modes)

The shift simulation maps LVT and SLVT cells to the kit's RVT models, because the kit
has models of one threshold only and the three libraries hold the same functions. The
chain lengths come from the netlist, and since ASAP7's scan flop has only QN, the
expected output is inverted where a chain holds an odd number of inversions.
Synchronizer flops stay plain by design and are counted, not faulted.

Results
-------

The checks were run on the layouts that the flow held at the time of this record. The
partition had reached its final database, and the top its clock tree.

.. list-table::
   :header-rows: 1
   :widths: 26 34 16 24

   * - check
     - run on
     - result
     - figure
   * - scan shift, partition
     - final netlist
     - PASS
     - 4 chains of 734 flops, 0 mismatches
   * - scan shift, top
     - placed top netlist, final partition netlist
     - PASS
     - chains of 2,936 (0 to 3), 2,974 (4) and 234 (5) flops, 0 mismatches; 46
       synchronizer flops off the chains
   * - four-state reset
     - top RTL
     - PASS
     - 0 unknown in 1,172 samples
   * - SLVT share, partition
     - final netlist
     - PASS
     - 2.8% (555 of 19,723)
   * - SLVT share, top
     - placed netlist
     - PASS
     - 0.0% (0 of 16,471)
   * - utilization
     - final DEF
     - PASS
     - 52.2% (2,694 um2 of cells, 50 of taps, 3,571 of macros on 12,102 um2)
   * - channels
     - placed top DEF
     - PASS
     - stage 0 to 1 10.00 um, stage 2 to 3 10.03 um
   * - clock tree, partition
     - final database with the flow's extracted SPEF
     - FAIL
     - SS 135.5 to 212.2 ps (window 120 to 180), FF 90.1 to 134.8 ps
   * - clock tree, top
     - clock tree database, parasitics estimated from placement
     - FAIL
     - ``clk_core`` SS 273.7 to 476.1 ps (window 220 to 280), FF 185.7 to 311.2 ps;
       ``clk_reg`` SS 88.2 to 106.1 ps
   * - flat timing
     - no sign-off output of either level yet
     - FAIL
     - not run

In the shift run of the partition, both clock gates' enables were 0 when the shift
began, so the gated flops shifted through their SE pins alone.

In the partition the earliest sinks are the buffet SRAM clock pins (135 ps) and the
latest are link registers such as ``u_buffet_ctrl.up_credit[9]`` (212 ps), so the
spread of 77 ps exceeds the 60 ps window. The top's earliest sink is the clock pin of
``u_stage3`` and its latest the ``pixel_in`` registers (476 ps). The top's figures count
the partition's internal latency from its timing view and rest on estimated wires.

Flat timing was tried on the flow's results in place of sign-off's: the partition's
final netlist and SPEF in every copy, and the top's clock tree netlist with parasitics
estimated from its placement, one set of parasitics for both corners. Setup at SS in
``func`` passed with 31.8 ps and hold at FF with 8.3 ps in both modes. Setup at SS in
``shift`` failed by 479.6 ps on ``rst_core_n`` to ``feat_tvalid``, ``wgt_tready`` and
``pix_tready``, whose bound is 1,000 ps less the 550 ps output delay. In scan mode the
reset pin gates the synchronizer output directly, so that path is real in ``shift``,
and its constraint needs a decision. This trial is not the check, and its figures are
not sign-off figures.

Failing cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - target
     - bad input
     - result
   * - ``check-scan-bad``
     - ``scan_shift_gate_se.sed``: the clock gates' SE pins tied low in a copy of the
       partition netlist
     - FAIL, 4 of 4 chains shift wrongly, because the idle stage's gated flops stop
   * - ``check-xprop-bad``
     - ``xprop_feature_valid.sed``: the reset of the feature valid register removed from
       a copy of ``feature_out``
     - FAIL, 1,036 of 1,172 samples unknown
   * - ``check-slvt-bad``
     - ``slvt_share_buffers.sed``: every inverter and buffer made SLVT
     - FAIL, 34.2%
   * - ``check-utilization-bad``
     - ``utilization_macro_removed.tcl``: the weight SRAM removed
     - FAIL, 40.6%
   * - ``check-channels-bad``
     - ``channels_stage_moved.tcl``: stage 1 moved 5 um down
     - FAIL, widest channel 15.00 um
   * - ``check-clock-bad``
     - ``clock_tree_late_branch.tcl``: 60 fF more on one leaf of the partition's tree
     - FAIL, SS 157.9 to 236.4 ps
   * - ``check-flat-bad``
     - ``flat_timing_late_stage.tcl``: the stages' cells derated to twice their delay
     - FAIL, WNS -791.7 ps, on the trial inputs above

The clock check already fails the partition's own layout, so its bad case shows only
that the damage moves the figures and is reported. ``check-flat-bad`` fails on missing
inputs until sign-off has run, because it accepts only a FAIL line with figures. It was
run on the trial inputs with ``CHECK_FLAT_TOP`` and ``CHECK_FLAT_STAGE`` pointing at
them.

Not covered
-----------

* Flat timing on sign-off's netlists and parasitics, which do not exist yet for either
  level.
* The clock windows at FF, which the specification gives only as about half the SS
  figures, and the windows of the partition pins and port registers of the top, which
  the check does not separate from the other sinks.
* The scan simulation is zero-delay, without timing checks, and shows connection and
  order, not shift timing. The shift mode's timing is left to sign-off.
* The four-state run covers reset from both pins at once, with idle inputs. Resets alone,
  in traffic and from random states are the main testbench's runs.

Run on the signed-off layouts
-----------------------------

``make own-checks`` and ``make check-flat`` were run again on the layouts of the whole
sign-off runs recorded in ``runs/signoff.csv`` (partition at commit 2fd675e, top at the
commit that records the top's figures).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - check
     - result
     - figure
   * - scan shift, partition and top
     - PASS
     - 4 chains of the partition and 6 of the top (14,952 flops), 128 bits each
   * - four-state reset, top
     - PASS
     - 6 control outputs known in 1,172 samples
   * - SLVT share
     - PASS
     - partition 4.2% (806 of 19,364), top 0.0%
   * - partition utilization
     - PASS
     - 51.9%
   * - channels between stages
     - PASS
     - 10.00 and 10.03 um
   * - clock tree, partition, SS
     - PASS
     - insertion 123.0 to 174.1 ps in the 120 to 180 ps window
   * - clock tree, top, SS
     - FAIL
     - insertion 270.9 to 365.5 ps against the 220 to 280 ps window (listed in the
       pending list)
   * - flat timing, func
     - PASS
     - setup at SS +55.5 ps, hold at FF +13.1 ps
   * - flat timing, shift
     - PASS
     - setup at SS +222.8 ps, hold at FF +13.1 ps

The own checks of the closing run at commit 75128bd, and of revision B0, are recorded in
A0 closure and B0.
