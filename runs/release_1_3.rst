Release run of 1.3
==================

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit a7adf64,
build/ a fresh link, 221 minutes of wall time, make exit 0. The lines below are excerpts
of that run's console output and of the sign-off command's report of each
configuration; the full reports are not committed.

Verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS lfe_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lfe_stage_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lfe_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lfe_stage_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lfe_top_hs: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lfe_stage_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lfe_top_c0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lfe_top_c1: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed on each (15 items on each partition, 16 on each top, 140 in
all). Main figures from each report (setup and hold are the worst over both modes;
hold at each revision's own uncertainty):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 14 12 10 16

   * - configuration
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR drop
     - DRC
     - placed cells
   * - ``lfe_stage``
     - +39.1
     - +11.6
     - 40.99
     - 0.91%
     - 0
     - 18,804
   * - ``lfe_top``
     - +119.0
     - +2.6
     - 190.68
     - 1.33%
     - 0
     - 17,448
   * - ``lfe_stage_b0``
     - +39.1
     - +11.2
     - 41.01
     - 0.91%
     - 0
     - 19,095
   * - ``lfe_top_b0``
     - +119.8
     - +6.6
     - 190.75
     - 1.33%
     - 0
     - 17,844
   * - ``lfe_stage_hs``
     - +16.0
     - +11.5
     - 45.43
     - 0.33%
     - 0
     - 22,067
   * - ``lfe_top_hs``
     - +40.9
     - +8.1
     - 211.16
     - 1.48%
     - 0
     - 21,047
   * - ``lfe_stage_c0``
     - +41.2
     - +7.4
     - 22.42
     - 0.22%
     - 0
     - 22,154
   * - ``lfe_top_c0``
     - +52.9
     - +8.2
     - 103.04
     - 0.73%
     - 0
     - 21,574
   * - ``lfe_top_c1``
     - +52.9
     - +8.2
     - 103.04
     - 0.73%
     - 0
     - 21,574

C1's checks, as printed (seconds from the start of its sign-off):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 87 s
   PASS  electrical   13 of 13 items passed, 87 s
   PASS  slack        42 of 42 items passed, 88 s
   PASS  corners      11 of 11 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  crossings    5 of 5 items passed, 119 s
   PASS  frozen       6 of 6 items passed, 126 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  macros       11 of 11 items passed, 166 s
   PASS  constrained  19 of 19 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 290 s
   PASS  exceptions   3 of 3 items passed, 305 s
   PASS  sdc          23 of 23 items passed, 333 s
   PASS  rtl          6 of 6 items passed, 392 s
   PASS  bench        16 of 16 items passed, 448 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  lvs          7 of 7 items passed, 655 s
   PASS  routing      5 of 5 items passed, 673 s
   PASS  power        4 of 4 items passed, 839 s
   PASS  gatesim      24 of 24 items passed, 936 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 1872 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

C1's frozen figures in its report: cells added 0, removed 0, resized 0, moved 0, nets
rerouted 32.

Own checks after the sign-offs, C0's and C1's clock windows, as printed:

.. code-block:: text

   PASS clock tree lfe_stage clk_core at SS: insertion 120.8 to 179.4 ps, spread 58.6 ps, setup skew 113.4 ps, hold skew 57.3 ps (window 120 to 180 ps)
   PASS clock tree lfe_stage SRAM clock pins at SS: 7 pins, 120.8 to 155.6 ps (window 120 to 180 ps)
   PASS clock tree lfe_top clk_core at SS: insertion 232.5 to 318.5 ps, spread 86.0 ps, setup skew 209.3 ps, hold skew -179.7 ps (window 230 to 320 ps)
   PASS clock tree lfe_top SRAM clock pins at SS: 4 pins, 259.5 to 318.5 ps (window 230 to 320 ps)
   PASS clock tree lfe_top partition pins at SS: 115.1 to 134.4 ps (window 110 to 140 ps)
   PASS flat timing func SS setup: WNS 34.5 ps, TNS 0.0 ps
   PASS flat timing func FF hold: WNS 5.2 ps, TNS 0.0 ps

75 own checks passed and 18 failing cases failed as they must, and C1's bench failed on
C0's RTL at its ``REVISION`` read (``reads 00000000, expected 00004301``) as it must.
