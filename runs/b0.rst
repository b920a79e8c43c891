B0: hold and transition ECO
===========================

Revision B0 holds the A0 layout of each level to 10 ps of hold uncertainty on
``clk_core`` and ``clk_reg`` and to 90 ps of transition on every net. It is a scripted
ECO stage (``flow/eco/b0.tcl``, ``make lfe_stage-b0`` and ``make lfe_top-b0``) that starts
from a copy of each level's routed A0 database. Each round repairs transition and then
hold with the HB delay cells, mends the hold endpoints that repair leaves, legalizes
only what was added or resized, routes the touched nets again with the global and
detailed router, and extracts. The partition is done first, and its B0 abstract and
timing views (one corner a session) replace the A0 ones in the top's ECO. The B0
constraints (``constraints/lfe_stage_b0.sdc``, ``constraints/lfe_top_b0.sdc``) read the
A0 constraints and add the two B0 limits, and the A0 RTL, constraints and scripts are
unchanged, so make still rebuilds A0.

The figures are from the closing run at commit 75128bd (A0 closure).

ECO
---

::

  eco A0: setup 32.4 ps at SS, hold 7.1 ps at FF, 2 pins over the slew limit
  eco cells: 291 added (286 for hold), 27 resized, 0 moved; 634 nets routed again, in 1 rounds
  eco B0: setup 32.4 ps at SS, hold 11.6 ps at FF, 0 pins over the slew limit
  lfe_stage B0: routed without violations
  eco A0: setup 117.8 ps at SS, hold -0.4 ps at FF, 28 pins over the slew limit
  eco cells: 396 added (57 for hold), 121 resized, 8 moved; 2341 nets routed again, in 4 rounds
  eco B0: setup 117.5 ps at SS, hold 6.7 ps at FF, 0 pins over the slew limit
  lfe_top B0: routed without violations

The ECO times with the A0 extraction and the flow's corners, so its setup reads 6.7 ps
below sign-off's at the partition. The top's ECO splits every wire that crosses a partition and reaches its load at more
than 58 ps in the router's extraction, because sign-off reads such a load up to 43% higher.
It lifts the hard placement blockages of the strip and band (Top route 04), so that the
split buffers stand beside the stage pins there.

Results
-------

Setup and hold are sign-off's worst over both modes, with OCV and 30 ps of setup
uncertainty. Transition is the worst over SS, read by ``make b0-report``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - ``lfe_stage`` A0
     - ``lfe_stage`` B0
     - ``lfe_top`` A0
     - ``lfe_top`` B0
   * - setup at SS, ``func`` (sign-off)
     - +39.1 ps
     - +39.1 ps
     - +119.0 ps
     - +119.8 ps
   * - setup at SS, ``shift`` (sign-off)
     - +9,039.1 ps
     - +9,039.1 ps
     - +456.3 ps
     - +441.5 ps
   * - hold at FF, A0 at 5 ps and B0 at 10 ps of uncertainty (sign-off)
     - +11.6 ps
     - +11.2 ps
     - +2.6 ps
     - +6.6 ps
   * - hold at FF, both at 10 ps of uncertainty (B0 report)
     - +7.1 ps
     - +11.6 ps
     - -0.4 ps
     - +6.7 ps
   * - worst clock transition (B0 report)
     - 53.5 ps
     - 53.5 ps
     - 59.5 ps
     - 59.8 ps
   * - worst other transition (B0 report)
     - 97.6 ps
     - 89.5 ps
     - 114.9 ps
     - 81.1 ps
   * - pins over 90 ps (B0 report)
     - 2
     - 0
     - 28
     - 0
   * - hold-buffer share of cell area (own)
     - 1.19%
     - 1.81%
     - 1.86%
     - 1.91%
   * - cells of HB delay masters not inserted by hold repair
     - 69.6 um2
     - 70.7 um2
     - 18.0 um2
     - 19.4 um2
   * - placed standard cells
     - 18,804
     - 19,095
     - 17,448
     - 17,844
   * - cell area (sign-off)
     - 2,640.8 um2
     - 2,657.5 um2
     - 2,492.1 um2
     - 2,563.8 um2
   * - static IR drop (sign-off)
     - 0.91%
     - 0.91%
     - 1.33%
     - 1.33%
   * - SLVT share (own)
     - 4.0%
     - 3.9%
     - 3.1%
     - 3.2%
   * - flat timing of the top with its partitions (own)
     -
     -
     - setup +38.3 ps, hold +0.1 ps
     - setup +38.3 ps, hold +3.9 ps
   * - scan shift of every chain (own)
     - pass
     - pass
     - pass
     - pass
   * - DRC (sign-off)
     - 0
     - 0
     - 0
     - 0

The hold-buffer share counts the cells that hold repair inserted (named ``hold`` and a
number by the flow's and the ECO's repair, ``hold_mend`` by the ECO's mending) over the
area of all standard cells, without macros, taps, fill and decaps
(``flow/scripts/hold_buffers.py``, limit under 8%). It failed its recorded bad input
(``tests/cases/hold_buffers_over.def``) in the closing run.

Frozen items
------------

Each B0 sign-off configuration freezes the clock tree, ports, pins and their order, the
outline and the logic against the level's A0 DEF. Macros unmoved and no flop added are
checked by ``flow/scripts/b0_frozen.py``, which failed its recorded bad input
(``tests/cases/b0_frozen_moved.def``, a moved macro and an added flop).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure of the frozen check
     - ``lfe_stage``
     - ``lfe_top``
   * - cells added
     - 291
     - 396
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 27
     - 121
   * - cells moved
     - 0
     - 13
   * - nets rerouted
     - 621
     - 2,069
   * - macros, sequential cells (own)
     - unchanged, 2,925
     - unchanged, 3,251

B0 layout of the top (``make lfe_top-picture`` on the B0 DEF):

.. image:: b0_top_final.png
   :width: 180

What was not run
----------------

Every B0 figure above comes from the closing run. The clock tree's own insertion check
was run on A0 only, since the sign-off configurations of B0 freeze the tree against the
A0 DEF and their clock checks pass. The hold-buffer share counts only the cells that hold
repair inserted. Counting every cell of an HB delay master as well (the line above) gives
4.5% for the partition and 2.7% for the top in B0, still under 8%.
