Stage route 03: clock pin at the middle of the south edge
=========================================================

This is the routed layout that ``make -f tools/flow.mk lfe_stage-views`` rebuilds from the
synthesized netlist, in about a minute on 6 cores from a clean build folder. It differs
from run 02 in three settings, and was signed off in two parts, layout, timing and logic,
then DRC and LVS.

.. image:: lfe_stage_route_03.png
   :width: 240

Insertion
---------

Run 02 missed the insertion target by 2.2 ps. Its clock pin was the last of the south
group, at x = 51.6 um, east of the registers' centre. The pin now follows the weight data
bits and stands at x = 41.9 um, near the middle of the edge (the die is 86.5 um wide).
That alone gave 150.2 ps. On the new placement the tree step was then tried with leaves
aimed at 45, 50 and 55 ps of slew, and with skew bounds of 20, 30 and 40 ps. The bound
changed nothing, and 55 ps came out earliest, 7 ps before 50 ps at the tree step, unlike
on the placement of run 02. The clock slew at the registers is 55 ps at SS, against the
limit of 90 ps.

SRAM clocks
-----------

Runs 01 and 02 hung each SRAM's clock buffer on a tree net three levels above the
registers, so that the SRAMs were clocked about 50 ps ahead of them and paid part of
their 50 ps input hold out of setup slack. The specification's clock insertion table,
however, holds the SRAM clock pins to the same window as the registers, 150 +/- 30 ps at
SS, and at 88 to 112 ps they fell outside it. The buffers now hang two levels above the
registers, at the level of the leaf buffers. Arrivals at SS, midway between early and
late, are then:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sinks
     - earliest (ps)
     - latest (ps)
     - mean (ps)
   * - 2,943 registers
     - 134.6
     - 161.7
     - 141.0
   * - 7 SRAM clock pins
     - 137.7 (bank 0)
     - 161.7 (weight store)
     -

Hold repair at the SRAM inputs then added about 160 hold cells, to 1.7% of the cell area.
The pin channels in front of the SRAMs hold 0.1 to 2.6% of logic, so B0 has room for more
hold buffers there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - run 02
     - clock pin moved
     - leaves at 55 ps
     - SRAMs at leaf level
   * - worst setup slack, extracted (ps)
     - +32.1
     - +48.2
     - +47.6
     - +50.5
   * - total negative slack
     - 0
     - 0
     - 0
     - 0
   * - worst hold slack, extracted (ps)
     - +9.0
     - +10.2
     - +11.0
     - +8.8
   * - mean insertion at SS (ps)
     - 152.8
     - 150.2
     - 144.7
     - 141.0
   * - clock buffers
     - 83
     - 107
     - 92
     - 92
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - cells, cell area
     - 19,158, 2,673.7 um2
     - 19,095, 2,641.5 um2
     - 19,203, 2,647.7 um2
     - 19,364, 2,656.3 um2
   * - hold cells (share of cell area)
     - 546 (1.3%)
     - 434 (1.0%)
     - 580 (1.4%)
     - 744 (1.7%)
   * - SLVT share
     - 3.6%
     - 4.3%
     - 4.2%
     - 4.2%
   * - utilization
     - 52.0%
     - 51.7%
     - 51.8%
     - 51.9%

Global routing used 20.5% of M2 to M5, and its tightest gcell was at 93% near
(28.5, 100.3) um, at the mouth of the buffet channel. The SRAM arcs come from
typical-only views, so the SRAM paths are estimates. The worst hold into an SRAM is
+17.2 ps (``wd_in[35]`` of bank 5, extracted, FF).

Sign-off
--------

Both runs read the layout above (``6_final.def`` and ``6_final.gds`` of the flow, linked as
``build/lfe_stage/pnr/final.def`` and ``final.gds``).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - run
     - verdict
     - findings
   * - ``--only layout,timing,logic``
     - PARTIAL
     - 19 passed, antenna and frozen N/A (ASAP7 has no antenna rules). Setup +60.6 ps at
       SS, hold +9.3 ps at FF in both modes, mean clock latency 139.9 ps, skew 20.7 ps,
       port register skew 14.8 ps, clock slew 40.2 ps at typical. IR drop 0.30% against
       1.0%, at 40.5 mW with the specification's SRAM powers added.
   * - ``--only decks``
     - PARTIAL
     - drc passed on 36 of the die's 135 windows, with 10,469 markers in 9 rules that stock
       blocks break too. lvs passed, with the SRAMs as black boxes.

No check that ran failed, so ``signoff/pending`` has no row for the partition. The worst
paths at sign-off::

    setup SS  u_cfg.scale[10] to u_requant.product_high[31]                   +60.6 ps
    setup SS  u_cfg.scale[12] to u_requant.product_high[39]                   +64.7 ps
    hold FF   wt_wdata[18] to u_weight_store.write_data_q[18]                  +9.3 ps

In the slow timing view the clock tree path runs from 115 ps (earliest, early derate) to
177 ps (latest, late derate).

Not run
-------

The function group (bench, coverage, mutants, gate-level simulation) and lock, design,
rebuilt, levels and goals were not run, and the drc deck saw a quarter of the die. The
equivalence and RTL checks compared scan_en = 0 only, and 200 of 9,471 compare points
rest on random cycles. The flat timing of the top against these views was not run here.

The M1 and M2 rails straddle the south and north die edges, and the M5 straps with their
vias follow them, so the abstract's obstruction reaches 23 nm outside the outline. This
was not changed. No ECO stage was needed, and none was written.
