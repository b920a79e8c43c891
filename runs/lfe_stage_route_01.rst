Stage route 01: first clock tree and routes
===========================================

The placed partition of run 04 was taken through the clock tree, global and detailed
routing and the flow's GDS merge with ``make -f tools/flow.mk lfe_stage-final``. The
clock tree is built on SLVT buffers with skew bounded at 30 ps and clock wires estimated
on M5. The SRAM clock pins are taken off ``clk_core`` before the tree is built and hung
on the register tree afterwards (``flow/scripts/cts_prepare.tcl`` and
``cts_finish.tcl``). Timing is repaired after the tree against the constraints read
again, so that the port budgets count from the registers' mean clock arrival. Four
layouts followed one another, and each fixed what the one before showed.

Routing faults at the macro edges
---------------------------------

The first global route stopped because 267 pins of the weight store had no access
point. Its origin was at y = 57.75 um, off the M4 track grid, so every pin lay between
two tracks. The store is now pulled down onto a multiple of 0.048 um and ends 6 nm below
the core top, which the floorplan check allows.

The next detailed route ended with 40 violations after four rounds::

    16 Lef58EolKeepOut, 5 Lef58SpacingEndOfLine, 6 Metal Spacing, 13 Min Area
    bbox = (27.9290, 0.0480) - (27.9730, 0.0480) on Layer M4
    bbox = (17.2360, 21.6000) - (17.2600, 21.6480) on Layer M4

The first group lay at the south edge, under the M5 strap pairs. Pins of the south group
had been placed on tracks under the straps, which pdngen then cut short, and their wires
dropped to M4 at the die edge. ``flow/scripts/pins.tcl`` now keeps one free M5 track
between every pin and a strap pair, and the up-link pins keep it on both sides of the
mirror. The second group lay at the joints of the buffet column. The M4 obstruction of
one bank ends 0.048 um below the first pin of the bank above, so the banks now stand
0.096 um apart (``flow/scripts/macros.tcl``). The gap is less than a row, so no cell
fits into it. Detailed routing then finished clean in 4 s.

Clock slew at the SRAMs
-----------------------

The first clean layout broke the clock transition limit on 21 pins, up to 198 ps at the
leaf buffers. Each SRAM clock pin loads 25 fF, and three SRAMs with their long wires had
been hung straight on one tree net. Each SRAM now has a BUFx12f of its own, driven from
the nearest tree net three levels above the registers, so that the SRAMs are clocked
ahead of the registers and their 50 ps input hold is paid partly out of setup slack. With
the buffer beside the tree driver, the 90 um wire to the weight store still gave 102.7 ps
at its clock pin. Placed halfway between the two, it left no transition fault.

Results
-------

Figures are by ``make -f tools/flow.mk lfe_stage-route-report`` on extracted parasitics,
setup worst over SS and FF, hold worst over both, insertion as the mean clock arrival of
the registers at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure
     - track grid fixed
     - banks apart, pins off straps
     - SRAM buffers at the tree
     - SRAM buffers halfway
   * - router violations
     - 40
     - 0
     - 0
     - 0
   * - worst setup slack (ps)
     - not timed
     - +21.7
     - +79.2
     - +78.6
   * - worst hold slack (ps)
     - not timed
     - +5.8
     - +9.7
     - +7.3
   * - clock transition faults
     - not timed
     - 21 (198 ps worst)
     - 1 (102.7 ps)
     - 0
   * - mean insertion at SS (ps)
     - not timed
     - 165.2
     - 157.1
     - 158.6
   * - hold cells (share of cell area)
     - not counted
     - 953 (2.4%)
     - 927 (2.3%)
     - 790 (1.9%)
   * - SLVT share
     - not counted
     - 3.5%
     - 4.3%
     - 4.3%
   * - utilization
     - not counted
     - 52.2%
     - 52.1%
     - 52.0%

The hold margin of the repair was raised from 10 to 15 ps with the third layout, because
hold inside a partition reads a few ps worse in flat timing of the top than alone.

Not run
-------

No sign-off run was made on these layouts. The insertion target of 150 ps was missed in
all four, and the floorplan check, run in CI on the placement alone, was not run on them.
It later failed the last one (run 02).
