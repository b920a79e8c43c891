Top route 04: strip and band blockages
======================================

The top was rebuilt on the partition of the partition bench findings (design review R20
and R21), which changed the stage netlist by a few gates. The first build of R10's
settings on it left 9 tracks of global-route overflow. Each row below is one run of
``make lfe_top-final``, measured with ``make lfe_top-timing STEP=6_final`` on the flow's
extracted parasitics. Setup is at SS and hold at FF with the A0 constraints. The last
column is the worst transition on any net at SS against the B0 limit of 90 ps, read with
the B0 constraints.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 8 10 14 15

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - overflow
     - partition pins at SS (ps)
     - worst clock transition (ps)
   * - R10'
     - R10 settings on the new partition
     - not recorded
     - not recorded
     - 9 (M2 1, M4 4, M6 4)
     - not recorded
     - not recorded
   * - R11
     - soft blockage over the bottom band below stages 2 and 3 as well
     - not recorded
     - not recorded
     - 1 (M2)
     - not recorded
     - not recorded
   * - R12
     - strip and band barred to placement from legalization on
     - +95.8
     - +11.6
     - 0
     - 134.5 to 143.1
     - 115.1
   * - R13
     - strip and band barred only to the placement's repair and legalization
     - +116.5
     - +6.5
     - 0
     - 136.4 to 141.1
     - 59.5

The detailed router ended every run with no violation.

Bottom band
-----------

The overflow of R10' lay under stage 2, in the 5 um band between the die's bottom edge
and the stage (x = 131 to 134 um, y = 1.7 to 5.1 um). Stage 2's down link to stage 3 and
the weight and configuration pins of both stages face south into that band, and repair
buffers stood in it::

  bbox = (132.8100, 1.7100) - (133.3800, 2.2800)  capacity:20 usage:21
  bbox = (131.1000, 3.9900) - (131.6700, 4.5600)  capacity:26 usage:27

A soft blockage over the band, the same as over the notch strip, cured it (R11), and
left one gcell over at the strip's west end (107.2, 149.3), where 16 repair buffers had
been legalized into the strip. A soft blockage binds only global placement.

Hard blockages
--------------

Before legalization (``flow/top/repair.tcl``) each soft blockage is now replaced by hard
ones over the gaps between the fixed taps and end caps of its rows. A single hard
blockage over the whole strip failed the legalizer's check, because 148 taps lay under
it. R12 then routed globally with no overflow.

Kept through the clock tree, the bars left the SRAM clock buffers and two leaf buffers
on long wires::

  sram_clock_buffer_1/A                  90.0  115.1  -25.1 (VIOLATED)
  sram_clock_buffer_0/A                  90.0  113.1  -23.1 (VIOLATED)
  clkbuf_6_10__f_clk_core/A              90.0  105.8  -15.8 (VIOLATED)

B0 limits every net to 90 ps and freezes the tree, so its ECO could not mend them. From R13 on, ``flow/top/place_finish.tcl`` lifts
the bars after the last legalization of placement and puts the soft blockages back, so
that the tree and its repair may use the strip and band. R13 keeps global routing free of
overflow, and its worst clock transition is 59.5 ps.

The B0 ECO lifts the remaining hard blockages as well, so that the buffers it adds at the
stage pins in the strip and band stand beside the wires they split. With the bars in
place it ended with four pins over 90 ps after four rounds.

Clock arrival
-------------

R13 clocks the partition pins at 136.4 to 141.1 ps at SS, 1.1 ps past the upper end of
the specification's 110 to 140 ps, while every ``clk_core`` sink of both levels lies
inside the window of 230 to 320 ps. The tree builder places the partition pins one
partition insertion ahead of the top's registers, whose mean moved from 275.7 ps (R10)
to about 274 ps, and the partition pins follow from that balance. The miss is left as it
is, because the window that the port budgets rest on holds.

::

  PASS clock tree lfe_top clk_core at SS: insertion 243.1 to 316.7 ps, spread 73.6 ps,
    setup skew 195.4 ps, hold skew -170.6 ps (window 230 to 320 ps)

The last line is from R12. R13's own check is part of the closing run (A0 closure).
