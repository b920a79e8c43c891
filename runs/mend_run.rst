Mend run: register reset, single-cycle words and the forced-port bound
======================================================================

Three faults were mended in the RTL that every revision shares, and every level of all
eleven configurations was laid out again and signed off. This record gives the causes,
the tests that failed before the mends, the run and what it found on the way.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - cause
     - mend (commit ac8f029)
   * - ``STATUS`` read 0 and a ``START`` had no effect in the first ``clk_reg`` cycles
       after ``rst_reg_n``
     - ``cfg_cdc`` reset the 16 status synchronizers and the start acknowledge's
       synchronizer with the register reset, so they read 0 for two edges after release;
       ``reg_port`` took ``CORE_READY`` from them and completed a ``START`` at once
     - these synchronizers carry core levels and are no longer reset; ``cfg_cdc`` no
       longer takes the register reset
   * - lanes idle one cycle after each word of a single channel (Cin 1, or channel 8 of
       Cin 9) with no fill competing
     - ``window_seq`` blocked the next read while two words were held or on their way,
       counting the word that left in that cycle
     - the read is also issued in the cycle of ``hold_pop``
   * - the bound from each reset synchronizer's output to the ports it forces low was
       timed nowhere
     - the timer passes no clear-to-output arc unless told to, and a path delay to one of
       these ports takes its output budget off the bound (4.5 ns on ``reg_ack`` against
       the cap of 1.0 ns on path delays)
     - ``scripts/reset_ports.tcl`` times the assertion through the clears on each top's
       signed-off netlist and SPEF at SS and FF, run with the flat timing of every
       revision; the constraints are unchanged

Tests that failed before the mends
----------------------------------

``make bench-added`` runs the two added runs alone on the RTL of A0, C0 and C2, and
``make bench-added-bad`` plants each fault again (``tests/cases/``, whose scripts give
the RTL of dfcd4ee exactly). Both passed in this run's build; the figures below are the
ones the runs print.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - before the mend
     - after
   * - ``STATUS`` read in the first cycle after a register reset, 16 phases, idle
     - 0x00000000, acknowledged in cycle 3
     - 0x00010F02, cycle 3
   * - the same during a run
     - 0x00000000
     - 0x0001FF01 (``BUSY``, ``CORE_READY``)
   * - ``START`` in cycle 1, 2 or 3 after a register reset, illegal configuration
     - acknowledged after 2 or 3 cycles, ``CFG_ERROR`` 0
     - acknowledged after 7 or 8 cycles, ``CFG_ERROR`` 1
   * - cycles a pixel, strip held in the buffet, 3x3 stride 1 and 2, Cin 9 to 2
     - 90
     - 81
   * - 5x5, Cin 9 to 2
     - 250
     - 225
   * - 3x3 stride 1 and 2, Cin 1 to 2
     - 14
     - 10
   * - 5x5, Cin 1 to 2
     - 38
     - 26

The planted faults end the runs with ``BENCH FAIL register reset: 32 of 32 first STATUS
reads wrong, 12 of 12 early START writes not refused`` and ``BENCH FAIL single-word rate:
6 of 6 layers off their cycles per pixel``. One cycle a pixel is left for Cin 1, the shrink
after the pixel's last word, in which no read is issued.

The run
-------

A clean clone with ``build`` a fresh link laid out every configuration in 512 s (A0,
then B0, HS and C0 with C1 and C2 side by side). ``make signoff SIGNOFF_FLAGS=--record``
then ran the sign-off queue. Its first start put the tops first, and A0's and B0's tops
failed the check of levels because no run of the partition had judged its GDS, B0's also
power and IR, which read the partition's report; every other check of both passed. The
queue now takes the partitions first (commit 9d195bb), and the run was started again:
A0, B0 and HS passed at both levels. C0, C1 and C2 needed four mends of their layout
scripts, each rebuilt from its stage on the same build and then signed off in a second
queue:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - check that failed
     - cause
     - mend
   * - C0 partition, electrical: 3 SRAM gate clock pins at 123 to 130 ps (limit 90)
     - the new tree had a single net three buffers above the registers, and all seven
       SRAM gates hung on it, up to 116 um from its driver
     - gates more than 60 um away share a BUFx6f fed a level higher; sinks 124.9 to
       172.3 ps (bd7f2b4)
   * - C2 partition, electrical: 10 pins at up to 108.6 ps
     - the patch loaded two INVx1-driven base nets beyond their allowed wire
     - such a net reaches the patch through the spare buffer nearest its driver (3593fed)
   * - C1 top, no patch: no single net enables the read-data registers
     - synthesis folded the register reset into their enable
     - the difference takes a pair of nets, read inverted where that loads the base
       least (6ca7dcb)
   * - C0 and C1 tops, electrical: up to 101.5 ps on the ``scan_mode`` distribution and
       97.7 ps on the clock trunk
     - the ECO left ``scan_mode`` under case analysis, so it never saw those nets, and the
       clock ECO took trunk buffers down to BUFx4
     - ``scan_mode`` free in the ECO, a 20% slew margin, no clock resizing at the top
       (89b8104)
   * - C2 partition, equivalence, RTL proof and gate-level runs on ``result_pending``
     - a net of the base taken as equal by random simulation (net5914 for ``_04185_``)
       differs in states near reset
     - equal nets only where all states of their support agree (``--prove 20``), no
       tables; 15 sources, 8 gates (6ca7dcb)

After these, the B0 and HS ECOs, whose script had gained an inactive option, were rebuilt
and their DEFs are byte-identical to the signed-off ones; their GDS merges ran again. A
rebuild of every goal at commit c7deaf5 then ran only C2's patch step, with the same
result.

.. list-table:: Sign-off, as printed
   :header-rows: 1
   :widths: 20 80

   * - configuration
     - verdict
   * - ``lfe_stage``
     - SIGNOFF PASS lfe_stage: 28 passed (05:45 to 05:55)
   * - ``lfe_stage_b0``
     - SIGNOFF PASS lfe_stage_b0: 29 passed
   * - ``lfe_stage_hs``
     - SIGNOFF PASS lfe_stage_hs: 29 passed
   * - ``lfe_top``
     - SIGNOFF PASS lfe_top: 29 passed (06:05 to 06:35)
   * - ``lfe_top_b0``
     - SIGNOFF PASS lfe_top_b0: 30 passed
   * - ``lfe_top_hs``
     - SIGNOFF PASS lfe_top_hs: 30 passed (to 07:05)
   * - ``lfe_stage_c0``
     - SIGNOFF PASS lfe_stage_c0: 29 passed (06:42 to 06:52)
   * - ``lfe_stage_c2``
     - SIGNOFF PASS lfe_stage_c2: 29 passed (07:39 to 07:52)
   * - ``lfe_top_c0``
     - SIGNOFF PASS lfe_top_c0: 30 passed (to 08:06)
   * - ``lfe_top_c1``
     - SIGNOFF PASS lfe_top_c1: 30 passed (to 08:24)
   * - ``lfe_top_c2``
     - SIGNOFF PASS lfe_top_c2: 30 passed (to 08:36); frozen: 0 cells added, removed, resized or moved, 3 nets rerouted

C2's frozen figures: 0 cells added, removed, resized or moved, 35 nets rerouted in the
partition (15 spares of groups g000, g001, g003, g004 and g006: 14 gates and one buffer,
``runs/mend_c2_stage_final.png``), and 3 in the top; bench_cycles_per_pixel_1x1 is 16 at
both levels. C1's patch uses 14 spares of the top (two of them inverters that read the enable pair), with 37 nets rerouted. The queue of
``make signoff`` ran from 05:45 to 07:05 and its own checks to 07:37; the second queue
ran from 07:38 to 08:36, two runs at a time on seven and eight cores.

Reset assertion figures
-----------------------

Synchronizer output to the forced port at SS, with the worst pin to port and pin to
clear of each top. Every figure is within 1000 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 14 16 16

   * - top
     - to ``pix_tready``
     - to ``wgt_tready``
     - to ``feat_tvalid``
     - to ``reg_ack``
     - pin to port, worst
     - pin to clear, worst
   * - A0
     - 162.3 ps
     - 92.3 ps
     - 134.2 ps
     - 345.9 ps
     - 750.3 ps
     - 511.3 ps
   * - B0
     - 162.3 ps
     - 92.3 ps
     - 134.2 ps
     - 345.9 ps
     - 762.7 ps
     - 517.1 ps
   * - HS
     - 125.8 ps
     - 96.7 ps
     - 90.6 ps
     - 324.7 ps
     - 771.0 ps
     - 602.3 ps
   * - C0
     - 173.8 ps
     - 128.5 ps
     - 90.6 ps
     - 309.6 ps
     - 804.5 ps
     - 613.0 ps
   * - C1
     - 173.8 ps
     - 128.5 ps
     - 90.6 ps
     - 324.9 ps
     - 804.5 ps
     - 613.1 ps
   * - C2
     - 173.8 ps
     - 128.5 ps
     - 90.6 ps
     - 325.0 ps
     - 804.5 ps
     - 613.1 ps

At FF the outputs reach the ports in 43.1 to 187.8 ps. The failing case, a 50 pF load on
``reg_ack``, read 88,403.7 ps there and failed as it must.

Own checks
----------

A0, B0 and HS ran in ``make signoff``; C0's, C1's and C2's own checks were run again with
``make c0-checks c1-checks c2-checks`` after their sign-off, and A0's flat timing and
reset check with ``make check-flat``, because A0's list stopped at its failing clock
check. Every other own check passed:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - revision
     - passed
     - failed
   * - A0
     - scan shift of every chain, four-state reset, SLVT 4.7% and 2.9%, utilization
       51.8%, channels 10.03 um, partition insertion 136.1 to 179.6 ps, flat timing
       +75.2 ps and +11.2 ps (hold), reset assertion
     - top insertion 286.3 to 364.6 ps
   * - B0
     - hold buffers 2.34% and 4.35%, SLVT 4.6% and 3.1%, scan shift, flat timing +75.7 ps
       and +4.3 ps, reset assertion
     - none
   * - HS
     - hold buffers 2.29% and 4.75%, SLVT 6.8% and 5.5%, channels, scan shift, flat
       timing +29.3 ps and +6.1 ps, reset assertion
     - partition insertion 141.9 to 185.3 ps, top 270.4 to 352.2 ps, partition pins
       123.5 to 155.8 ps
   * - C0, C1
     - hold buffers 1.99% and 4.15%, SLVT 7.0% and 5.1%, partition insertion 124.9 to
       172.3 ps with its SRAM pins at 138.5 to 166.6 ps, top 231.4 to 318.0 ps with its
       SRAM pins at 258.1 to 318.1 ps, utilization 53.8%, channels, scan shift, flat
       timing +30.1 ps and +7.2 ps, reset assertion, four-state reset, logic power 5.775
       mW against A0's 8.696 mW (33.6% less), spares of both levels
     - partition pins 113.2 to 146.2 ps
   * - C2
     - as C0, with the release check, C2's bench on C1's RTL failing as it must, and the
       released mixed run on C1's and C2's RTL
     - partition pins 113.2 to 146.2 ps

Every failing case failed as it must. ``make signoff`` ran 24 of them, among them the
new ``reset_ports_slow_ack`` (``reg_ack`` read 88,403.7 ps, FAIL as it must), C1's bench
on C0's RTL, C2's benches on C1's RTL and both moved releases of C2, each stopped by the
assertion and by the bound checker. C0's, C1's and C2's cases ran again after their
sign-off (``make c0-checks-bad c1-checks-bad c2-checks-bad``) with the same outcome, and
``make bench-added-bad`` made each added run fail on its planted fault on A0's, C0's and
C2's RTL ("each added run fails on its fault, on A0, C0 and C2"), after ``make
bench-added`` had passed on all six; the two took 60 minutes beside the sign-off runs.

CI
--

A clean clone of commit 3218dd6, whose build inputs are those of the run, ran ``.ci/run``
with an empty HOME, pinned to cores 0 to 6 beside the C revisions' own checks: exit 0 in
45 minutes (2,712 s), with the benches of all seven configurations passing their lock,
design, bench, coverage and mutant checks on the mended RTL.

What failed or went unchecked
-----------------------------

* The clock insertion windows are missed on the new layouts (above). Sign-off's clock
  check passes at every level. No clock ECO runs on A0's or HS's levels, and the C0 top's
  clock ECO no longer resizes, so its partition pins stay at up to 146.2 ps.
* The reset assertion check times a netlist flat at two corners from sign-off's
  parasitics; the constraints still leave these paths untimed.
* A first rebuild of the B0 ECO stopped on the top's GDS key, which read the partition's
  GDS before its rule had made it again; a second call finished. The rule order was not
  mended.
* The sign-off runs of C0, C1 and C2 were made on the same build as A0, B0 and HS but in
  a second queue, after the script mends, not in one ``make signoff``; release 1.4 with
  ``--release`` was not run.
* The added runs are not in CI and not in the sign-off benches.
