Clock run: partition clock feeds and the insertion windows
==========================================================

The layouts of the mend run missed clock insertion windows of the Design specification
(section Clock insertion, and Revision C0, Clock trees and windows) that the layouts of
release 1.3 met. This record gives the cause, the change to the flow, the own clock
checks of every level before and after, and the runs that laid the levels out again and
signed them off.

Cause
-----

The tree builder hung the four partition clock pins on the levels of the top's register
tree, at the end of its fifth level, and then balanced the top's registers one partition
insertion (the clock tree path of the partition's timing view) behind them. Nothing held
either end to its window. On the mend run's placement of A0 the pins came at 164 to
174 ps (midway between early and late, at SS) and the top's registers at 314 to 342 ps,
so that the latest sink, late with derates, lay at 364.6 ps against 320 ps. HS's top,
built by the same scripts, had the same fault. At C0's top the clock ECO after routing,
which had brought the pins into 110 to 140 ps in release 1.3, had been given no size to
try, since its smaller trunk buffers broke the transition limit at sign-off, so the pins
stayed where the tree builder put them. HS's partition tree came 5 ps too late at its
latest registers, and no step of its flow mended that.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - where
     - change (commits)
   * - every top (``flow/top/partition_clock.tcl``, the tree hooks of A0, HS and C0)
     - The partition pins leave ``clk_core`` before the tree is built, so that the tree
       builder balances the top's own registers alone. Once the tree stands, each pin
       gets a chain of SLVT BUFx12f buffers of its own from the port, at most 90 um apart
       along the shortest way through the free rows. The register tree is padded at its
       root while the middle of its registers' span lies before the window's centre
       (275 ps), and the pins aim at that middle less the partition's mean insertion from
       its slow view, held where the partition's registers stay inside the window; the
       chains that arrive early are padded at their heads. The extraction after routing
       reads the register tree at 0.86 times the placement estimate and the chains at
       0.96 times (measured on A0's top), so the targets go through those ratios
       (31365a9, 94d0260, 300b72b).
   * - A0's and HS's tops (``flow/top/cts_finish.tcl``)
     - A staging SRAM whose tree net's driver lies more than 120 um away gets its own
       buffer halfway to it, a BUFx12f, as C0's SRAM gates have it (10f0a46).
   * - C0's top (``flow/top/cts_finish_c0.tcl``)
     - An SRAM gate more than 200 um from a free net three levels up gets a chain from the
       port, padded until its SRAM is clocked with the registers (31365a9).
   * - clock ECO (``flow/eco/clock_sinks.tcl``)
     - It may size a chosen set of buffer names, and larger sizes too: a grown cell is
       placed again with every other cell locked, fillers out. C0's top sizes the feed
       and pad buffers either way and leaves the tree builder's buffers alone (31365a9,
       6895436). HS's partition gets the ECO after its final report with larger sizes
       (6895436), and HS's top after its closing ECO, as C0's top (493c6d1).
   * - C2's top ECO (``flow/eco/spare_rewire.tcl``)
     - It starts from C1's DEF read with the partition's C2 abstract, and routes again the
       nets that a check-only route finds in violations against it (c6269f3, 6f2bc0b).

Own clock checks
----------------

At SS, early to late with derates, from each level's own clock pin; the partitions'
registers count at the top through their view's internal latency. Before: the mend run
(``runs/mend_run.rst``). After: this run's layouts, which are the delivered ones.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - level
     - window
     - before
     - after
   * - A0 partition, and B0's
     - 120 to 180 ps
     - 136.1 to 179.6 ps
     - 136.1 to 179.6 ps (unchanged)
   * - A0 top, and B0's, which keeps the tree
     - 230 to 320 ps; pins 93.9 to 140.4 ps
     - 286.3 to 364.6 ps (miss)
     - 231.4 to 304.6 ps; pins 105.0 to 137.4 ps
   * - HS partition
     - 120 to 180 ps
     - 141.9 to 185.3 ps (miss)
     - 138.3 to 178.9 ps
   * - HS top
     - 230 to 320 ps; pins 98 to 147 ps
     - 270.4 to 352.2 ps, pins 123.5 to 155.8 ps (miss)
     - 234.0 to 308.0 ps, pins 105.1 to 141.7 ps
   * - C0 partition, and C2's
     - 120 to 180 ps
     - 124.9 to 172.3 ps
     - 124.9 to 172.3 ps (unchanged)
   * - C0, C1 and C2 tops
     - 230 to 320 ps; pins 110 to 140 ps
     - 231.4 to 318.0 ps, SRAM pins 258.1 to 318.1 ps, pins 113.2 to 146.2 ps (miss)
     - 235.6 to 317.9 ps, SRAM pins 245.4 to 317.9 ps, pins 112.8 to 135.9 ps

A0's pin window is the bound that its partition's insertion leaves (230 - 136.1 to
320 - 179.6 ps); A0's own check holds every sink to 230 to 320 ps and was run once more
with that pin window to read the pins.

The run
-------

Two runs from clean clones, the first with ``build`` a fresh link to a folder under
``/var/cache``, the second in the same place on the first run's build:

1. ``make signoff SIGNOFF_FLAGS=--record`` from commit 1fcbe6a laid out every level of the
   eleven configurations from the sources and signed off all eleven. The DEFs of A0's,
   B0's, C0's and C2's partitions equal the mend run's byte for byte; HS's partition, with
   its clock ECO, and the tops are new. Two tops failed: ``lfe_top_hs`` in ``electrical``
   (the buffers at HS's pixel SRAMs, hung 162 and 199 um from their tree net's driver,
   read 97.3 and 100.6 ps at their inputs against 90 ps) and ``lfe_top_c2`` in ``routing``
   and ``lvs`` (a short between net4252 of the top and u_stage1 on M5 at (62.6, 180.0)
   um). The C2 top ECO had started from C1's database, which holds C0's partition
   abstract, so its router never saw the M5 wire of C2's partition ECO, which C2's
   abstract counts into its obstructions; the check-only route of the mended ECO found
   that short, with 32 markers on the three nets that it rewires, whose pins it had just
   moved. Run 1's own checks were stopped after HS's, once run 2 was due; run 2 ran them
   all.
2. After the mends (10f0a46, 493c6d1, c6269f3, 6f2bc0b), a clean clone of commit
   6f2bc0b in the same place, on the first run's build: the stage keys ran the A0 top
   from its tree on, B0's top ECO, HS's top from its tree on with both ECOs, and C2's
   top ECO, and nothing else; every other DEF is the first run's. The queue then signed
   off the four changed tops with ``--record``, and the own checks of every revision
   ran with their failing cases. ``lfe_top_b0`` failed ``electrical`` there: two pins of
   the ``scan_mode`` distribution, which the B0 ECO left unrepaired under case analysis,
   read 101.3 and 107.0 ps against 90 ps (a first try on the development build with a
   20% slew margin left four such pins, up to 113.5 ps). With ``scan_mode`` free in the
   ECO, as at C0's top (06902f2), the clone was brought to that commit, B0's top built
   again and signed off.

Run 1's queue ran from 10:30 to 12:34 (UTC), two sign-offs at a time on seven and eight
cores, while its layouts were still being built. Run 2's builds took under ten minutes,
its queue ran from 12:37 to 13:46, B0's second sign-off from 13:43 to 14:10, and the own
checks with their failing cases to 14:21. Every layout of run 2 equals the one built on
the development build at the same commit (DEF checksums), so the clock arrivals measured
there hold for it.

.. list-table:: Sign-off, as printed
   :header-rows: 1
   :widths: 20 16 64

   * - configuration
     - run, commit
     - verdict
   * - ``lfe_stage``
     - 1, 1fcbe6a
     - SIGNOFF PASS lfe_stage: 28 passed (10:30 to 10:41)
   * - ``lfe_stage_b0``
     - 1, 1fcbe6a
     - SIGNOFF PASS lfe_stage_b0: 29 passed
   * - ``lfe_stage_hs``
     - 1, 1fcbe6a
     - SIGNOFF PASS lfe_stage_hs: 29 passed
   * - ``lfe_stage_c0``
     - 1, 1fcbe6a
     - SIGNOFF PASS lfe_stage_c0: 29 passed
   * - ``lfe_stage_c2``
     - 1, 1fcbe6a
     - SIGNOFF PASS lfe_stage_c2: 29 passed (to 11:02)
   * - ``lfe_top_c0``
     - 1, 1fcbe6a
     - SIGNOFF PASS lfe_top_c0: 30 passed (11:30 to 12:00)
   * - ``lfe_top_c1``
     - 1, 1fcbe6a
     - SIGNOFF PASS lfe_top_c1: 30 passed (to 12:29)
   * - ``lfe_top``
     - 2, 6f2bc0b
     - SIGNOFF PASS lfe_top: 29 passed (12:37 to 13:07)
   * - ``lfe_top_hs``
     - 2, 6f2bc0b
     - SIGNOFF PASS lfe_top_hs: 30 passed (12:39 to 13:12)
   * - ``lfe_top_b0``
     - 2, 6f2bc0b
     - SIGNOFF PASS lfe_top_b0: 30 passed (13:43 to 14:10, at 06902f2)
   * - ``lfe_top_c2``
     - 2, 6f2bc0b
     - SIGNOFF PASS lfe_top_c2: 30 passed (13:12 to 13:46)

The first run also signed off A0's and B0's tops on their first layouts (SIGNOFF PASS,
29 and 30 passed); those layouts were replaced by the halfway SRAM buffers, and those
verdicts count for nothing.

Figures that moved
------------------

Worst over both modes, from ``runs/signoff.csv``; the partitions of A0, B0, C0 and C2
are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - configuration
     - setup at SS (mend run, now)
     - hold at FF (mend run, now)
     - power at TT (mend run, now)
   * - ``lfe_stage_hs``
     - +29.3, +32.1 ps
     - +12.3, +12.1 ps
     - 45.51, 45.51 mW
   * - ``lfe_top``
     - +95.0, +65.0 ps
     - +12.4, +9.2 ps
     - 190.68, 190.77 mW
   * - ``lfe_top_b0``
     - +92.6, +64.0 ps
     - +7.4, +7.0 ps
     - 190.85, 190.94 mW
   * - ``lfe_top_hs``
     - +52.8, +72.7 ps
     - +7.4, +5.5 ps
     - 211.66, 211.64 mW
   * - ``lfe_top_c0``, ``lfe_top_c1``
     - +50.1, +61.6 ps
     - +7.2, +8.8 ps
     - 102.48, 102.71 mW
   * - ``lfe_top_c2``
     - +50.1, +61.6 ps
     - +7.2, +8.8 ps
     - 102.48, 102.71 mW

Setup at the A0 top falls by 30 ps. Its worst path in ``func`` at SS now runs from the
input ``feat_tready`` to ``u_feature_out.feat_tdata[35]``: the input's external delay
counts from the constraints' reference register, clocked at 289.3 ps (late), while the
capturing register is clocked at 247.2 ps, so the spread of the top's register tree (231.4
to 304.6 ps with derates) comes off that path's budget. Every path still meets 1.0 GHz
with 65 ps to spare. The C0 and C2 tops' hold buffers rose from 4.15% to 7.31% of their
cell area (limit under 8%), and HS's from 4.75% to 5.03%. Static IR drop: A0's top 1.33%,
HS's 1.48%, C0's and C1's 0.73% (limit 2%).

The C2 top's ECO now routes four nets again (the three it rewires and net4252); no cell
is added, removed, moved or resized. C1's routes 36.

Clock arrivals for the integration notes
----------------------------------------

Midway between early and late, without derates, with ``make lfe_top-timing STEP=6_final``
on A0's top and ``make lfe_top_hs-eco-timing`` on HS's top as delivered (Integration
notes, Clocks and HS):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - sinks, SS min / mean / max (ps)
     - A0 (and B0)
     - HS
   * - partition clock pins
     - 112.7 / 120.5 / 128.4
     - 112.8 / 122.4 / 132.4
   * - ``clk_core`` registers of the top
     - 247.6 / 268.0 / 283.7
     - 252.7 / 262.5 / 269.8
   * - staging SRAM clock pins
     - 253.2 / 256.1 / 260.8
     - 250.0 / 255.0 / 260.2

The chip clocks the partners of A0's stream ports at about 268 ps at SS and 174 ps at
FF (release 1.3's notes gave 259 and 175 ps).

Own checks
----------

``make own-checks b0-checks hs-checks c0-checks c1-checks c2-checks`` ran on run 2's
build after its four sign-offs: 142 passed, none failed. ``b0-checks`` ran once more after
``lfe_top_b0`` was signed off at 06902f2, with the same figures. Besides the clock windows
above:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - revision
     - passed
   * - A0
     - scan shift of every chain, four-state reset, SLVT 4.7% and 3.1%, utilization
       51.8%, channels 10.03 um, flat timing +57.4 ps and +9.2 ps (hold), reset assertion
       (synchronizer output to ``reg_ack`` 338.0 ps, pin to port up to 725.7 ps)
   * - B0
     - hold buffers 2.34% and 4.62%, frozen layout, SLVT 4.6% and 3.3%, scan shift, flat
       timing +58.3 ps and +7.0 ps, reset assertion (338.0 ps, up to 738.0 ps)
   * - HS
     - hold buffers 2.28% and 5.03%, SLVT 6.8% and 6.8%, channels, scan shift, flat timing
       +31.8 ps and +5.5 ps, reset assertion (279.2 ps, up to 825.9 ps)
   * - C0, C1
     - hold buffers 1.99% and 7.31%, SLVT 7.0% and 4.4%, C0 partition's SRAM pins 138.5 to
       166.6 ps, utilization 53.8%, channels, scan shift, flat timing +46.6 ps and +8.8 ps,
       reset assertion (C0 310.9 ps, C1 325.7 ps, up to 832.1 ps), four-state reset, logic
       power 5.775 mW against A0's 8.696 mW (33.6% less), spares of both levels
   * - C2
     - as C0, reset assertion 325.7 ps, up to 832.1 ps

``make own-checks-bad b0-checks-bad hs-checks-bad c0-checks-bad c1-checks-bad
c2-checks-bad`` then ran every failing case, and each failed as it must: 21 damaged inputs
of the own checks (among them a late clock branch, a late partition pin against HS's and
C0's pin windows, and a 50 pF load on ``reg_ack`` for the reset assertion), C1's bench on
C0's RTL, C2's benches on C1's RTL at both levels, and both moved releases of C2, each
stopped by the assertion and by the bound checker.

CI
--

A clean clone of commit 06902f2, the last commit that changes what CI builds, ran
``.ci/run`` with an empty HOME, pinned to cores 0 to 6 beside run 2's sign-off and own
checks: exit 0 in 47 minutes (2,810 s).

Picture
-------

``runs/clock_top_final.png`` is C2's top as delivered, drawn by ``flow/top/image.tcl``
from its DEF: cells by density in yellow, the partitions in blue, the staging SRAMs in
grey, spare groups in cyan (magenta where used), and the buffers of the partition and
SRAM gate feeds and the root pads in green.

.. image:: clock_top_final.png
   :width: 220

What failed or went unchecked
-----------------------------

* The windows hold with thin margins at the tops (A0's earliest sink 1.4 ps inside, C0's
  latest 2.1 ps, HS's latest pin 5.3 ps). The targets at the tree step go through fixed
  ratios between placement estimates and extraction, measured on A0's top; HS's and C0's
  tops end with a clock ECO on the extraction that holds their windows, A0's top has
  none.
* The C0 and C2 tops' hold buffers rose to 7.31% of their cell area, near the limit of
  under 8%. Why the feeds cost the C0 top so much more hold repair than A0's and HS's was
  not looked into.
* Run 2 rebuilt only the stages whose keys changed, on run 1's build; the unchanged
  configurations keep run 1's sign-off at 1fcbe6a, whose inputs run 2 left byte for byte
  as they were. B0's top was built and signed off once more at 06902f2 after its ECO
  was mended.
* ``make bench-added`` and ``bench-added-bad`` (the RTL runs of issue 30) were not run
  again: the RTL and benches are unchanged since the mend run, where both passed.
  Release 1.4 with ``--release`` was not run.
* The B0 ECO's GDS key can read the partition's GDS before its rule has made it again (a
  second call finishes); the rule order is not mended. It did not arise in these runs.
* The feed chains and pads are SLVT BUFx12f and BUFx4 cells beside the port; their power
  is in the tops' sign-off power figures, which moved by under 0.3 mW.
