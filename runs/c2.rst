Revision C2: requantizer-bound layers at full rate
==================================================

C2 is the second metal spin of C0's base and the first that changes the partition. The
requantizer releases its result set at channel r = max(C_out - 7, w) instead of at its last
channel, so that a 1x1 layer of 16 to 16 channels takes 16 cycles a pixel instead of 22,
and the top's ``REVISION`` reads 0x00004302. Both levels are changed in metal only: the
partition on C0's routed partition, the top on C1's routed top. The figures come from the
closing run, one ``make signoff-c2`` from a clean checkout of commit e8d3fea (build/ a
fresh link), which built A0's layouts, C0 of both levels, C1's top and C2 of both levels
from the sources and signed off ``lfe_stage_c2`` and ``lfe_top_c2`` with ``--record`` (113
minutes of wall time, exit 0),
unless a development build is named. Its C0 and C1 layouts equal those of release 1.3 in
their DEFs, byte for byte, and its C2 layouts equal those of the development build.

.. image:: c2_stage_final.png
   :width: 200

The picture shows C2's partition at four pixels a micron, with cell area in yellow, the
SRAMs in grey, the open spare groups in cyan and the five groups that the ECO uses in
magenta (``make lfe_stage_c2-picture``).

Logic difference
----------------

C2's partition was synthesized from the patched RTL and compared with C0's synthesized
netlist at every register input, clock-gate enable, macro input and output port (3,616
points, 16 rounds of 256 random lanes, ``scripts/logic_patch.py``). One point differs: the
next state of ``u_window_seq.result_pending``. The next-state cell is the same AO32 in both
netlists, and only its input A3, which carries the release, differs. The load priority of
design review Q1 gives no difference, because C0's RTL already orders the load ahead of
the issue in the requantizer's valid state and channel counter, from which the clock-gate
enable is formed.

The patch replaces that input. The first patch read the nets of C0's synthesized netlist,
and sign-off equivalence of ``lfe_stage_c2`` failed on ``result_pending`` in a development
run: the routed base had moved the inverter of one channel bit behind a repair buffer, so
the synthesized name no longer carried that function. The patch therefore reads only nets
of the routed base, simulated beside both syntheses. Where a net of C2's synthesis has no
equal there, a table over at most three base nets near the AO32 that decide it stands in
(resubstitution): the requantizer's word-start AND, its idle inverter and the OR of the
low channel bits for the issue term, two channel terms for "channel bits 2 and 1 are
zero", and three inverters of ``cout_last`` for its low three bits all one. The patch
module is mapped onto the spare kinds by synthesis: 12 cells (4 NOR2, 4 INV, 2 NAND2,
AO22, OAI21) over 10 base nets.

Spares and wires
----------------

.. list-table:: Spares that the partition's ECO uses
   :header-rows: 1
   :widths: 16 16 22 46

   * - group
     - place (um)
     - cells used
     - gates of the plan
   * - ``spare_g003``
     - (36.6, 27.4)
     - INV, NAND2, NOR2, BUF
     - ``g0``, ``g2``, ``g3`` and its buffer ``bg3``: the low bits of ``cout_last`` all
       one, beside the configuration registers
   * - ``spare_g004``
     - (56.7, 27.7)
     - INV
     - ``g4``
   * - ``spare_g006``
     - (36.6, 47.4)
     - INV, NAND2, NOR2
     - ``g9``, ``g11`` (drives the AO32's A3), ``g1``
   * - ``spare_g007``
     - (56.7, 47.7)
     - INV, AO22, OAI21, NOR2
     - ``g5`` to ``g8``: channel bit 0 against the ``cout_last`` term, and the issue
   * - ``spare_g009``
     - (36.6, 67.4)
     - NOR2
     - ``g10``: bit 3 of the channel against ``cout_last``

Thirteen cells of five groups are used, 12 gates and one buffer. The patch reads ten nets
of the base: the inverters of channel bits 0 and 1 (``_21752_``, ``_20966_``) and a repair
inverter of bit 2 (``rebuffer840``), the XOR of channel bit 3 with ``cout_last`` bit 3
(``_22070_``), the OR of channel bits 2 to 0 (``_22076_``), repair buffers of the word start
and of the active flag (``rebuffer4049``, ``rebuffer6639``), and ``cout_last`` bits 1 and 2
through their inverters (``_22067_``, ``_22069_``) and bit 0 through a repair buffer
(``rebuffer3545``).

The groups lie on a 20 um grid, one NAND2 and one NOR2 to a group, so the patch cannot sit
in one group. Each gate was placed by annealing (6,000 steps, a fixed seed) on the wire to
its sources, readers and sink, with the wire that a base net may take on limited by its
own transition on the base's extraction: what is left below 80 ps at 2.8 ps a micron for
an x1 driver, less for a larger one. A gate output that still spans more than 24 um drives
its far readers through the buffer of its own group (``bg3``). An earlier annealing, before
the budget per base net, left three and then five base pins over the 90 ps limit, among
them a channel register's output already at 65.8 ps; reading an inverter of that register
instead and weighing the xp67 repair buffers as the weaker drivers they are cleared them.

.. list-table:: Partition ECO (closing run, ``6_eco.log``)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells added, removed, moved, resized (sign-off frozen)
     - 0, 0, 0, 0
   * - nets routed again
     - 29 (13 of the patch, 10 base nets with a new load, the AO32's old net, 5 tie-low
       nets), 0 router violations
   * - new path, ``u_requant.channel[1]`` to ``u_window_seq.result_pending``
     - setup slack 421.0 ps at SS, hold slack 83.5 ps at FF, on the ECO's extraction
   * - transition of the ECO's nets at SS
     - 23.6 to 79.3 ps (limit 90 ps), no buffer added
   * - pins over the transition limit in the partition
     - 0

Top
---

C1 set read-data bits 14, 9, 8 and 0 from one decode through four AO22 spares; C2 sets
bits 14, 9, 8 and 1. The difference of C2's synthesized top against C0's names those four
registers (``scripts/revision_registers.py``), and ``flow/eco/spare_rewire.tcl`` gives bit
0's register its own D net back and moves its AO22 (``spare_g059_ao22``, 6.8 um away) onto
bit 1. Three nets are routed again (the D nets of both registers and the AO22's output),
with no router violation and no cell added, removed, moved or resized. On the ECO's own
extraction the new wires reach 25.5 to 78.5 ps of transition, and the top's worst slack
stays at C1's, +33.7 ps of setup at SS and +5.8 ps of hold at FF in that session.

Sign-off and targets
--------------------

.. list-table:: C2 against its targets (closing run)
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - ``lfe_stage_c2``
     - ``lfe_top_c2``
   * - verdict, both modes
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - setup at SS, OCV, 30 ps
     - >= 0
     - +41.5 ps
     - +52.9 ps (shift +624.5 ps)
   * - hold at FF, 10 ps
     - >= 0
     - +7.4 ps
     - +8.2 ps
   * - workload power at TT
     - 28.7 and 133.5 mW
     - 22.42 mW
     - 103.04 mW
   * - static IR drop
     - 1.0% and 2.0%
     - 0.22%
     - 0.73%
   * - ``bench_cycles_per_pixel`` (3x3 workload)
     - <= 144
     - 144
     - 144
   * - ``bench_cycles_per_pixel_1x1``
     - <= 16
     - 16
     - 16 (four 1x1 layers of 16 channels)
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 29
     - 4 by the sign-off's count (3 in the ECO's log)
   * - coverage, lines and branches
     - 90%
     - 100% and 100%
     - 98.9% and 98.5%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - equivalence with the synthesized patched RTL
     - proved
     - proved, no spare excluded
     - proved, no spare excluded
   * - utilization, placed cells
     -
     - 53.9%, 22,154
     -

C2's own checks in the closing run (``make c2-checks``) read:

.. code-block:: text

    PASS hold buffers of lfe_stage C2: 1.79% of the cell area (806 cells, 51.9 um2; limit under 8%)
    PASS SLVT share of lfe_stage: 5.8% (1287 of 22154, limit 28%)
    PASS clock tree lfe_stage clk_core at SS: insertion 120.8 to 179.4 ps, spread 58.6 ps, setup skew 113.4 ps, hold skew 57.3 ps (window 120 to 180 ps)
    PASS clock tree lfe_stage SRAM clock pins at SS: 7 pins, 120.8 to 155.7 ps (window 120 to 180 ps)
    PASS hold buffers of lfe_top C2: 3.24% of the cell area (1096 cells, 93.1 um2; limit under 8%)
    PASS SLVT share of lfe_top: 3.8% (821 of 21574, limit 28%)
    PASS clock tree lfe_top clk_core at SS: insertion 232.5 to 318.5 ps, spread 86.0 ps, setup skew 209.3 ps, hold skew -179.7 ps (window 230 to 320 ps)
    PASS clock tree lfe_top SRAM clock pins at SS: 4 pins, 259.5 to 318.5 ps (window 230 to 320 ps)
    PASS clock tree lfe_top partition pins at SS: 115.1 to 134.4 ps (window 110 to 140 ps)
    PASS scan shift lfe_stage: 4 chains, 128 bits compared on each
    PASS scan shift lfe_top: 6 chains, 128 bits compared on each
    PASS flat timing func SS setup: WNS 34.4 ps, TNS 0.0 ps
    PASS flat timing func FF hold: WNS 5.2 ps, TNS 0.0 ps
    PASS flat timing shift SS setup: WNS 624.5 ps, TNS 0.0 ps
    PASS flat timing shift FF hold: WNS 5.2 ps, TNS 0.0 ps
    PASS four-state reset check of lfe_top: 6 control outputs known in 1172 samples, 4 register accesses
    PASS logic power of lfe_stage C2: 5.900 mW against 8.690 mW, 32.1% less (at least 10%)

Flat timing is that of C2's top with C2's partitions. With the release checker bound,
every partition run passed (``make c2-release-check``); the release run counted 4,279
loads, 1,848 of them in the cycle of the last issue, word starts held for 1,102 and 461
cycles at channels 0 and 8, and 15 resets in a requantizer tail. The released top run ``+test=mixed +seed=10``, which
the sign-off benches of C1 and C2 leave out at their run limit, passed on C1's RTL with
C1's bench and on C2's RTL with C2's bench (``make c2-mixed-own``).

Every failing case of ``make c2-checks-bad`` failed as it must: a logic patch between two
equal netlists and a revision whose registers are the base's (``no point differs``), C2's
benches on C1's RTL (``row period 1408 cycles, expected 1024 (16 per pixel)`` and
``REVISION read: reads 00004301, expected 00004302``), and a release one channel early
and one before the word start at channel 8, each stopped by the requantizer's assertion
and, on a copy without it, by the bound checker (``result set written with channel 14 of
16 still to read``, ``channel 8 of 9``). The closing run ended with exit 0 after 113
minutes of wall time.

Rate
----

The partition's rate run of the closing sign-off measured every 1x1 layer at the
specification's formula, with the links free and with the down link stalling in the tail
(credit 2 after the stalls, rows of 32 pixels), and the released shapes as before:

.. list-table:: Cycles a pixel of 1x1 layers, partition bench ``+test=rate +seed=9``
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - C_in to C_out
     - r + 7
     - lanes
     - formula
     - measured, free
     - measured, stalled
   * - 6 to 1, 6 to 4, 6 to 7
     - 7
     - 6
     - 7
     - 7
     - 7
   * - 7 to 8
     - 8
     - 7
     - 8
     - 8
     - 8
   * - 14 to 9, 12, 14, 15
     - 15
     - 14
     - 15
     - 15
     - 15
   * - 15 to 16
     - 16
     - 15
     - 16
     - 16
     - 16
   * - 16 to 16 (``FIGURE cycles_per_pixel_1x1``)
     - 16
     - 16
     - 16
     - 16
     -
   * - 16 to 1
     - 7
     - 16
     - 16
     - 16
     -

The measured figures are row periods divided by the row width (for example 960 cycles
over 64 pixels for 14 to 12 channels). C1 takes 22 cycles for 16 to 16 channels, and
C2's benches fail on C1's RTL at this run (``make c2-bench-bad``). The 3x3 workload stays
at 144 cycles a pixel. At the top, four 1x1 layers of 16 to 16 channels at the end of
``+test=protocol`` run at 16 cycles a pixel (a row period of 1,024 cycles over 64 pixels, ``FIGURE cycles_per_pixel_1x1 16``).

What failed or went unchecked
-----------------------------

* The first closing run (commit e8d3fea) signed off ``lfe_stage_c2`` (SIGNOFF PASS, 29
  passed) and was stopped during ``lfe_top_c2``, whose gate-level runs failed in all 24
  items: they simulate the partition from its RTL from random start states, and the
  requantizer's assertion judged the state before the reset. The assertion now waits for
  the first reset (commit 56dd7ac); the closing run above is the second.
* The assertion is not in gate-level runs of the partition, whose netlist has no
  requantizer, and the case counts of the release checker are enforced only in
  ``make c2-release-check``.
* With the down link stalled, the rate is checked on the rows after the stall ends.
* The mutant draws of C2 did not fall on the release logic; the survivors are those of C0
  and C1.
* The spare rule of 15 um is checked on the base; C2 uses 13 cells of five groups and
  lists them above, as design review M4 plans.
* The partition's LEF of C2 has C0's pins and outline, and its obstructions on M5 include
  the ECO's wires. C1's routed top was not routed again against them; the top's DRC and
  LVS of the sign-off pass on the merged GDS.
* The clock windows are C0's, with the thin margins that C0's closing run recorded.
