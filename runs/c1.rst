Spare cells in C0's base and revision C1
========================================

C0's base at both levels gains groups of spare cells, and revision C1 is the first
metal-only change on it: the read-only ``REVISION`` register at 0x0C, wired on C0's
routed top from spare and tie cells. The figures below come from the fourth closing run,
one ``make signoff-c1`` from a clean checkout of commit ef7fe1c (build/ a fresh link,
114 minutes of wall time), unless the first (commit cd5d34f, 131 minutes), the second
(commit 4025286, 123 minutes) or the third closing run (commit bb76674, 114 minutes) or
a development build is named. Each run's base differs from the one before in one point:
since 4025286 each tie-high spare drives a net of its own (section Sign-off), since
bb76674 a clock ECO after the top's closing ECO delays an early partition pin, and since
ef7fe1c a clock ECO at both levels sizes tree buffers down until every sink lies in its
window (section Clock windows). The partitions of the first three runs are the same to
the cell, and the fourth's is theirs with four tree buffers sized down; the tops differ
from placement on, except the third's, which is the second's with one leaf buffer sized
down.

Spare cells
-----------

A group holds ten RVT cells abutted in one row: two INVx1, NAND2x1, NOR2x1, AOI21x1,
OAI21x1, AO22x1 (the kit has no 2:1 multiplexer), BUFx2, TIELOx1 and TIEHIx1, 2.91 um
wide and 0.79 um2. Every input is on the group's tie-low net, and every output is open.

.. list-table:: Spare groups of the base
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - rule
     - grid pitch
     - groups
     - area
   * - ``lfe_stage`` C0
     - 15 um
     - 20 um
     - 21 (18 on the grid, 3 added)
     - 16.5 um2
   * - ``lfe_top`` C0
     - 20 um, 3 groups by each read-data register
     - 28 um
     - 64 (58 on the grid, 6 by the registers)
     - 50.4 um2

The spare check (``make c0-spares``) found every group whole, fixed and tied, the
farthest point of the partition's rows 14.68 um from a group (46,854 points) and of the
top's 19.83 um (193,381 points), and at least seven groups within 20 um of each of the
32 read-data registers (seven in the first closing run too, six in the second and
third). Its failing cases, a group taken away and a spare input cut from
its tie, both failed.

Placement of the spares
~~~~~~~~~~~~~~~~~~~~~~~

The plan fixes the spares before global placement. In the first run that way the
partition's sign-off setup fell from C0's +39.4 to +18.3 ps and its utilization rose to
54.2%. The groups sit on the grid inside the logic column, and global placement spread the
logic around them. The spares are therefore fixed after global placement, as the
placement's repair begins (``PRE_RESIZE_TCL``), so that legalization only moves the cells
under them. The partition then came out at 53.9%, but one input port (``up_valid``) was
left on two gates by the tree's timing repair, which sign-off's port check failed. Kept
dont_touch from global placement on, the port buffers cost area (54.3%), and area
recovery after the tree (``repair_timing -recover_power`` above 20 ps of slack) sized as
many cells up as down. The kept flow restores the buffer of any input port that repair
left on logic, after the tree's repair, and repairs the partition's hold to 10 ps past
the constraints' 10 ps instead of 15.

.. list-table:: Partition placements with spares (router's extraction, development builds)
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - variant
     - setup (ps)
     - hold (ps)
     - utilization
     - cells
   * - spares before global placement
     - +14.2
     - +10.6
     - 54.2%
     - 22,324
   * - spares after global placement
     - +30.8
     - +11.3
     - 53.9%
     - 22,241
   * - and every port buffer dont_touch
     - +31.4
     - +12.5
     - 54.3%
     - 22,492
   * - and area recovery after the tree
     - +41.4
     - +12.5
     - 54.2%
     - 22,450
   * - port buffers dont_touch, hold margin 10 ps
     - +36.2
     - +8.4
     - 54.2%
     - 22,324
   * - kept: buffers restored after the tree, hold margin 10 ps
     - +36.8
     - +8.0
     - 53.9%
     - 22,154

C0 before and after
~~~~~~~~~~~~~~~~~~~

.. list-table:: C0 in release 1.2 (closing run at abdf092) and with spares (closing run at ef7fe1c)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - partition 1.2
     - partition now
     - top 1.2
     - top now
   * - power at TT (mW)
     - 22.50
     - 22.42
     - 103.35
     - 103.04
   * - setup at SS (ps)
     - +39.4
     - +41.2
     - +46.4
     - +52.9
   * - hold at FF, 10 ps uncertainty (ps)
     - +12.6
     - +7.4
     - +9.1
     - +8.2
   * - static IR drop
     - 0.21%
     - 0.22%
     - 0.73%
     - 0.73%
   * - utilization; placed cells
     - 53.7%; 21,606
     - 53.9%; 22,154
     - 20,820 cells
     - 21,574 cells
   * - mutants all, control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - clock insertion at SS (own)
     - 128.1-180.5 ps
     - 120.8-179.4 ps
     - 242.4-317.6 ps; pins 110.4-145.8 ps
     - 232.5-318.5 ps; pins 115.1-134.4 ps

The spare cells leave the partition's power and setup where they were and take 5 ps of
its hold slack with the smaller hold margin; the partition's clock ECO took another
0.8 ps of it (+8.2 ps in the third run) and gave 2.7 ps of setup (+38.5 ps). The top's
setup is +52.9 ps against +46.4 ps and its hold +8.2 ps against +9.1 ps (third closing
run +86.7 and +5.2 ps, first +115.6 and +6.3 ps; each top was laid out anew on its
partition's views). Their worst paths were not compared with 1.2's. The trees were built
on a placement that the spares had moved, and the windows moved with them: in the third
run the partition's missed by 5.0 ps early (an SRAM) and 1.2 ps late. Since the fourth
run every window of C0 is inside after the clock ECO of each level.

Clock windows
-------------

The plan's remaining kind of attempt is a clock ECO after routing, judged on extracted
timing. It was tried at the top, on a copy of the first closing run's routed C0 top (``make
lfe_top_c0-clock-trial``, ``flow/eco/clock_trial.tcl``), where the partition pins missed
by 13 ps. Stage 2's pin (153.2 ps) hangs from a leaf buffer at the end of a 140 um wire; moving
the leaf's input one level up, to the net of its parent's driver, brought the pin to
135.3 ps with no router violation and moved no other pin, which left 110.4 to 147.1 ps,
stage 0's pin being the latest. Stage 0's leaf shares its parent with stage 1 and a staging
SRAM. Moving it up as well loaded that parent, so stage 1's pin went to 158.7 ps and the
SRAM to 334.6 ps. A larger leaf left 9 router violations, since a resized cell needs
legalization first, and a move toward its driver found no legal site in the 5 um strip
beside the stage. None of the trials is kept, and the partition's own window was not
tried in that run. The second closing run's base, on which no clock ECO was tried,
misses differently: its top's sinks at 224.7 to 314.1 ps and its partition pins at 107.7
to 134.6 ps are early where the first's were late. signoff/pending lists the windows
for C0 and for C1, which has the base's trees.

The partition's window was tried afterwards on a development build of the base with
tie-high nets (commit 4025286), not in a closing run. Its early end is an SRAM: each SRAM
gate hangs from the nearest net at its height, and bank 2's gate from a BUFx6f net at
79.8 ps, so that its macro was clocked at 115.0 ps early and 133.5 ps late. Without the
SRAMs the registers span 123.6 to 181.2 ps at SS, early and late derates included, which
leaves 2.4 ps of the 60 ps window. A what-if on the routed partition (the same wires,
cells swapped in the timer) found no size that helps the late end: a larger root buffer
gave -0.3 ps at best and up to +6.4 ps, and larger or smaller leaf buffers of the latest
group, or larger parents, +0.5 to +5.4 ps. In a copy of the tree's finishing script,
the three gates whose macros the placement's estimate clocked before 155 ps late were fed
through a BUFx4f of their own: the partition then read 124.4 to 180.7 ps with its SRAM
pins at 126.6 to 158.2 ps. The top, laid out again on those views, came out 15 to 27 ps
later than on the base's: clk_core sinks at 252.8 to 333.7 ps, partition pins at 125.7 to
150.0 ps and staging SRAMs at 278.4 to 333.6 ps. With its staging SRAM gates a level
higher it read 252.2 to 324.5 ps, 125.0 to 148.9 ps and 260.9 to 322.3 ps; moving each
partition pin's last buffer halfway along its 100 um wire made stage 0's estimate later
(166.6 to 179.6 ps) and left the pins at 122.3 to 150.9 ps; and the clock ECO trial's
retap of stage 0's leaf put that pin at 135.3 ps but loaded the parent that it shares
with stage 1 (161.3 ps). None of it is kept: the base misses each window by 5.3 ps at
most, and these builds missed the top's by up to 13.7 ps.

On the second closing run's top the early end is stage 1: its pin at 107.7 ps early
(123.3 ps late, 6 to 11 ps before the other three), and its partition's sinks behind it
at 224.7 ps. The clock ECO trial sized that pin's leaf buffer down on a copy of the routed
top, which delays the pin without touching another net: BUFx4f gave the block 227.6 ps
and pins from 110.3 ps, BUFx3 228.2 and 110.6 ps, and BUFx2 230.5 and 112.5 ps, with
every window of the top inside, 16.3 ps of transition at the pin, 0 router violations
and setup and hold unchanged. That is kept as a stage of the base, ``flow/eco/clock_pins.tcl``
after the top's closing ECO: while the block's earliest clk_core sink at SS is a
partition's and comes before 230 ps, the leaf that drives that partition's pin alone
takes the next smaller size of BUFx4f, BUFx3 and BUFx2, on its site, and its two nets
are routed again and extracted. In the build of the third closing run it took stage 1's
leaf from BUFx6f to BUFx2 in three steps (224.7, 227.6 and 229.7 ps, then 230.5 ps with
stage 0 the earliest). The partition's own window stayed missed, at 115.0 to 181.2 ps.

The earlier what-ifs sized cells on the latest path or above it, and each larger cell
loaded its parent. A what-if over every tree buffer of the third run's routed partition,
smaller sizes only (the same wires, cells swapped in the timer, hold at FF held within
1 ps), found that a smaller buffer off the latest path helps it: it unloads the parent
that the latest branch shares, and the latest registers come earlier. Four moves took
the partition to 120.7 to 179.1 ps: bank 2's SRAM gate's leaf BUFx6f to BUFx5 (the early
end from 115.0 to 120.3 ps), the two buffers that share their parent's net with the
latest branch BUFx12f to BUFx10, and leaf 11, which shares its parent's net with the
latest group's leaf, BUFx12f to BUFx10. That is the clock ECO ``flow/eco/clock_sinks.tcl`` (specification, section
Revision C0, Clock trees and windows), which replaces ``clock_pins.tcl`` at the top and
runs on the partition too: one move at a time, the buffer whose smaller size narrows the
miss most, then the changed nets routed again and extracted, in rounds. On a development
build of the third run's base it took the partition in two rounds and seven moves on four
buffers (the same four; in the end bank 2's leaf BUFx5, the two that share the latest
branch's parent BUFx8 and BUFx5, and leaf 11 BUFx10) to 120.8 to 179.4 ps (SRAM pins 120.8 to 155.6 ps), setup +34.7 ps and hold
+8.1 ps by the router's extraction. The top laid out on the new views came out at 229.4
to 319.6 ps, a top register the earliest, with pins at 109.3 to 134.5 ps, where the pin
leaf alone could not help; the same ECO at the top, tried on the buffers of the span's
ends' clock paths and their siblings and holding the pins to 110 to 140 ps as well, took
three buffers down one or two sizes and gave 232.5 to 318.5 ps with pins at 115.1 to
134.4 ps. The fourth closing run (section Sign-off) built the same from a clean checkout.

The metal-only ECO
------------------

Logic difference
~~~~~~~~~~~~~~~~

``scripts/netlist_difference.py`` compared C0's and C1's synthesized tops at 4,891 points
(3,271 register and clock-gate inputs, 1,512 macro and partition inputs, 108 output ports)
in 8 rounds of 256 random lanes, with ``reg_addr`` held at 0x0C in half the lanes. Only
the D inputs of ``u_reg_port.reg_rdata`` bits 0, 8, 9 and 14 differ, each in 38 lanes and
only from 0 to 1. The same search found two nets of C0 to reuse: the read enable of the
read-data registers (``_16366_/Y``) and the OR of address bits 7 to 4 (``_13449_/Y``).
The patch is D' = D | (decode & enable), for which ``scripts/spare_patch.py`` gave 11
cells, every reused net read through a spare buffer beside its driver.

.. list-table:: Spare cells used by C1
   :header-rows: 1
   :widths: 10 30 34 26

   * - gate
     - function
     - spare cell
     - place (um)
   * - g0
     - NAND2 of address bits 3 and 2
     - ``spare_g036_nand2``
     - (38.2, 151.6)
   * - g1
     - NOR2 of address bits 1 and 0
     - ``spare_g035_nor2``
     - (10.2, 151.6)
   * - g9
     - buffer of ``_13449_``
     - ``spare_g035_buf``
     - (10.2, 151.6)
   * - g10
     - buffer of the read enable
     - ``spare_g060_buf``
     - (48.1, 133.8)
   * - g2
     - NOR2 of g9 and g0
     - ``spare_g036_nor2``
     - (38.2, 151.6)
   * - g3
     - AND of g1 and g2 (AO22, one product tied low)
     - ``spare_g036_ao22``
     - (38.2, 151.6)
   * - g4
     - AND of g10 and g3 (AO22)
     - ``spare_g063_ao22``
     - (35.7, 133.8)
   * - g5 to g8
     - D | g4 for bits 0, 14, 8, 9 (AO22 with tie-high)
     - ``spare_g059``, ``g060``, ``g061``, ``g062`` ``_ao22``
     - 0.7 to 1.7 um from their registers

The ECO used 11 cells of 7 groups. Each group's other cells stay on its tie-low net, and
the four groups of g5 to g8 drive their tie-high cells onto new nets. ``flow/eco/c1.tcl``
reconnected them on C0's routed top, destroyed the wires of the 32 nets whose pins changed
and routed them again incrementally: 0 router violations, 132,231 cells of which none was
added, removed, resized or moved (133,275 in the first closing run, where g4 was
``spare_g061_ao22`` and g8 ``spare_g062_ao22``; 132,598 in the second and 132,601 in the
third, where g10 was ``spare_g059_buf``, g4 ``spare_g062_ao22`` and g5 to g8 the AO22
of groups 059, 058, 063 and 061).

Read path and transitions
~~~~~~~~~~~~~~~~~~~~~~~~~

On the router's extraction the ECO's nets reach 20.1 to 81.1 ps of transition at SS,
the worst on g1's 28 um wire to g3 (19.7 to 77.4 ps in the third closing run, 20.3 to
74.8 ps in the first). A first mapping, which read C0's nets directly and
placed each gate by the middle of its sources, drove the OR of bits 7 to 4 over 47 um
and the read enable into four loads 15 um away, 151.8 and 95.5 ps against the 90 ps
limit. The buffers beside the reused drivers and the second choice of each group by its
longest connection cured both. The read path has 10 ns on ``clk_reg``: setup of the top
is +33.7 ps at SS by the router's extraction after the ECO (+79.6 ps in the third
closing run), set by ``clk_core`` paths.

Sign-off
--------

.. image:: c1_top_final.png
   :width: 200

The picture is C1's routed top from the fourth closing run: partitions in blue, staging
SRAMs in grey, standard-cell area in yellow, spare groups in cyan and the seven groups that
the ECO used in magenta, in the elbow beside the register port.

Lines of the fourth closing run's log and of its top's clock ECO::

    SIGNOFF PASS lfe_stage_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    clock eco start: sinks 229.4 to 319.6 ps, partition pins 109.3 to 134.5 ps (window 230 to 320 ps, pins 110 to 140 ps, guard 0.5); setup 33.2 ps at SS, hold 5.1 ps at FF
    clock eco: round 1 extracted, sinks 232.5 to 318.5 ps, partition pins 115.1 to 134.4 ps; setup 37.6 ps at SS, hold 5.1 ps at FF
    SIGNOFF PASS lfe_top_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed, 175 s
    SIGNOFF PASS lfe_top_c1: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS clock tree lfe_stage clk_core at SS: insertion 120.8 to 179.4 ps, spread 58.6 ps, setup skew 113.4 ps, hold skew 57.3 ps (window 120 to 180 ps)
    PASS clock tree lfe_stage SRAM clock pins at SS: 7 pins, 120.8 to 155.6 ps (window 120 to 180 ps)
    PASS clock tree lfe_top clk_core at SS: insertion 232.5 to 318.5 ps, spread 86.0 ps, setup skew 209.2 ps, hold skew -179.7 ps (window 230 to 320 ps)
    PASS clock tree lfe_top partition pins at SS: 115.1 to 134.4 ps (window 110 to 140 ps)
    C1 bench fails on C0's RTL as it should

The partition's clock ECO log of that build holds only the step's later run on the same
database, which found the sinks at 120.8 to 179.4 ps and changed nothing, since the
partition's final step ran twice in the build and the second run overwrote the log of the
first (the step keeps both since commit 4b3d0a4). The final DEF holds the four buffers at
the sizes that the development build's ECO chose (``clkbuf_leaf_0_clk_core`` BUFx5,
``clkbuf_2_0__f_clk_core`` BUFx5, ``clkbuf_2_1__f_clk_core`` BUFx8,
``clkbuf_leaf_11_clk_core`` BUFx10). The top's clock ECO took ``clkbuf_leaf_0_clk_core``
BUFx6f to BUFx5, ``clkbuf_2_0_0_clk_core`` BUFx8 to BUFx5 and ``clkbuf_5_6__f_clk_core``
BUFx6f to BUFx5 in one round.

.. list-table:: Fourth closing run at ef7fe1c, and the third at bb76674 in brackets where it differs
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``lfe_stage_c0``
     - ``lfe_top_c0``
     - ``lfe_top_c1``
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - power at TT
     - 22.42 mW (22.43)
     - 103.04 mW (103.07)
     - 103.04 mW (103.07)
   * - setup at SS; hold at FF
     - +41.2 ps; +7.4 ps (+38.5; +8.2)
     - +52.9 ps; +8.2 ps (+86.7; +5.2)
     - +52.9 ps; +8.2 ps (+86.7; +5.2)
   * - static IR drop
     - 0.22%
     - 0.73%
     - 0.73%
   * - placed cells; utilization
     - 22,154; 53.9%
     - 21,574 (21,853)
     - 21,574 (21,853)
   * - coverage lines/branches; mutants all, control
     - 100/100%; 28 of 30, 18 of 20
     - 98.9/98.5%; 29 of 30, 17 of 20
     - 98.9/98.5%; 29 of 30, 17 of 20
   * - frozen
     - outline, ports, pins, pin order kept against A0
     - outline, ports, pins, pin order kept against A0
     - outline, ports, pins, pin order, clock tree and base layers kept against C0's
       routed top; 0 cells added, 0 removed, 0 resized, 0 moved, 32 nets rerouted
       (4 counted added at cd5d34f)

C1's transition check passed with no violation, and its equivalence of the final netlist
with the synthesized patched RTL passed, as did its bench (16 runs with
``+test=revision``) on the RTL and the gate simulation of the final netlist. Its power
equals C0's to the microwatt at this workload, which never reads 0x0C. The ECO's own
count gave 132,231 cells before and after, none added, removed, resized or moved, 0
router violations, its nets at 20.1 to 81.1 ps of transition by the router's extraction
(the worst on g1's wire to g3), setup +33.7 ps and hold +5.8 ps by the same extraction.
It used 11 cells of 7 groups, as before, with three of them in other groups of the
elbow: g4 is ``spare_g063_ao22``, g10 ``spare_g060_buf``, and g5 to g8 the AO22 of
groups 059, 060, 061 and 062 (0.7 to 1.7 um from their registers), since the top was
laid out anew. The records of ``runs/signoff.csv`` are the fourth run's.

In the first closing run the frozen figures counted four cells added where none was: the
four tie-high spares whose AO22 the ECO uses had no net at all in that base (64
tie-high spares were written with no connection in C0's netlist, 60 in C1's), so the
comparison of the netlists first met them in C1, while base_layers, which compares the
cells and their places, passed with 0 changes, and ``flow/eco/c1.tcl`` counted 133,275
cells before and after. Commit ce3a1cc gives every tie-high spare its own net in the
base, which the spare check requires (it fails the first run's base on it), so that a
metal fix joins loads to that net and the cell keeps its connection. With it the second
closing run counted 0 cells added, removed, resized and moved, as do the third and the
fourth. The
partition came out the
same to the cell (22,154 cells, 53.9%), while the top's flow came out differently from
placement on: 132,598 cells in all against 133,275, +86.7 ps of setup and +5.2 ps of hold
by sign-off against +115.6 and +6.3 ps, clk_core sinks at 224.7 to 314.1 ps and
partition pins at 107.7 to 134.6 ps against 232.1 to 322.6 ps and 110.4 to 153.2 ps.
C1's ECO on it used the same seven groups and 11 spare cells, with two AO22 of them in
swapped groups (the table above).

Own checks of the fourth run: the partition's utilization (53.9%), hold buffers (1.79%
and 3.24%), SLVT (5.8% and 3.8%), scan shift of every chain, the four-state reset, flat
timing of C0 (setup +34.5 ps, hold +5.2 ps in ``func``; +624.5 and +5.2 ps in
``shift``), C0's logic power (5.899 mW, 32.1% under A0's 8.690 mW), the spare check of
both levels and the clock check of both levels passed: the partition's sinks at 120.8 to
179.4 ps with its SRAM pins at 120.8 to 155.6 ps (120 to 180 ps), and for C0's top and
for C1 the clk_core sinks at 232.5 to 318.5 ps (230 to 320 ps), the staging SRAMs at
259.5 to 318.5 ps and the partition pins at 115.1 to 134.4 ps (110 to 140 ps). C1's own
checks gave the spare cells it used (the table above), flat timing of C1's top with C0's
partitions (setup +34.5 ps at SS, hold +5.2 ps at FF in ``func``; +624.5 and +5.2 ps in
``shift``) and its clock trees, which are C0's. Every failing case of C0 and C1 failed as
it must: a spare group taken away, a spare input cut from its tie, a held-open SRAM gate,
late partition pins, a cut power file, A0's logic power against itself, C0's top against
itself as a difference, and C1's bench on C0's RTL. make exited 0.

In the third run (bb76674) the partition's clock check had failed on its window, sinks at
115.0 to 181.2 ps and SRAM pins at 115.0 to 157.4 ps, while the top's passed at 230.5 to
314.1 ps with pins at 112.5 to 134.6 ps; its flat timing was +42.5 and +5.2 ps in
``func``, +587.8 and +5.2 ps in ``shift``, and make exited 2 on the partition's clock
check alone.

What failed or went unchecked
-----------------------------

* The clock ECO holds each window with 0.5 ps of guard; the fourth run's partition is
  0.8 ps inside its early edge and 0.6 ps inside its late edge, and the top 2.5 ps and
  1.5 ps inside. A later layout may need it to move again. The ECO has no failing case of
  its own: the clock checks that judge its result have theirs (late partition pins).
* The clock ECO's moves are chosen on the router's extraction, held to a hold loss of
  1 ps at FF there. Sign-off's hold of the partition fell from +8.2 to +7.4 ps with it.
* The spare rule is not checked again on C1. Its record lists the cells used instead.
* The proof of C1's synthesized top against its patched RTL runs with the equivalence
  tool's control rule off, because the top has two clocks, so pulses on clocks and resets
  go unseen there and the crossings rest on sign-off's CDC check.
* The sign-off command takes at most 12 bench runs. C1's design drops the released
  ``+test=mixed +seed=10`` for ``+test=revision +seed=12``. No mutant was drawn on the
  new line at 0x0C; three planted faults of it (0x8C and 0x0D decoded too, the value
  0x4300) each failed the revision test by hand, outside the sign-off.
* Release 1.3 ran from a clean checkout of a7adf64 (``make signoff
  SIGNOFF_FLAGS=--release``, build/ a fresh link, 221 minutes of wall time): SIGNOFF PASS
  for all nine configurations, the record check passed on each (140 figures), every own
  check passed and every failing case failed as it must (release notes, Release 1.3).
  An earlier release run from a clean checkout of e8667e2 (the third run's base) was
  stopped after three verdicts, SIGNOFF PASS for ``lfe_stage`` (29 passed),
  ``lfe_top`` (30) and ``lfe_stage_b0`` (30), once the clock ECO had closed the
  partition's window on a development build, so that the release carries it.
* ``make handoff`` ran end to end on the second closing run's build (23 minutes, exit 0),
  where it built B0 and HS as well and wrote every view of all nine sets. On the third
  run's build ``make handoff-lfe_stage-c0 handoff-lfe_top-c0 handoff-lfe_top-c1`` wrote
  the C0 and C1 sets with the top's clock ECO (182 s, exit 0, nothing laid out again),
  and on the fourth run's build the same command wrote them with both levels' clock ECO
  (203 s, exit 0; the partition's views written again came out unchanged and nothing was
  laid out again). A0's, B0's and HS's sets were not written on those two builds.
* ``make handoff`` on the release run's build at a7adf64 wrote all nine sets (21.5
  minutes, exit 0) but laid A0's top out again and ran the ECO stages of B0's, HS's,
  C0's and C1's tops and C0's partition clock ECO again, since the flow's GDS merge runs
  on each call, A0's partition views are written by a rule that always runs, and later
  stages follow file dates. A comparison of each rebuilt DEF with the one that the
  release run signed off found every component's master and place and the routed nets
  equal in all nine. The repeated work stays an open weakness of the make files.
* CI, with C1's bench, mutants and coverage, the proof of C1's top and the spare check of
  the placed partition added, took 28 minutes from a clean clone while the first closing
  run shared the machine, and 27 minutes at ce3a1cc with the machine otherwise idle, over
  its aim of 20. Since commit 4bd483f its benches run beside the layout and proof
  targets. A clean clone then passed in 31 minutes while the second closing run's top
  sign-offs shared the machine, its benches with mutants taking up to 1,684 s against
  931 s alone, and a clean clone of d51faaf passed in 911 s (15 minutes) with the
  machine otherwise idle, under the aim. While its benches ran, the load average reached
  32 on 15 cores, so they oversubscribe the machine. A clean clone of a7adf64 passed in
  23 minutes, run with an empty HOME while the release run's builds shared the machine.
