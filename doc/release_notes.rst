Release notes
=============

Release 1.3
-----------

Release 1.3 puts spare cells into C0's base at both levels, closes C0's clock windows
with a clock ECO after routing at each level, and adds revision C1, the first metal-only
change on that base: the read-only ``REVISION`` register at 0x0C of the register port
(Integration notes, sections Spare cells and Revision C1; ``runs/c1.rst``). A0, B0 and
HS are unchanged, and C0 of release 1.2 is superseded by the base with spares. One
``make signoff-c1`` from a clean checkout of commit ef7fe1c (114 minutes of wall time)
was the closing run of C0 with spares and of C1, whose figures are recorded in
``runs/signoff.csv``. The release verdicts come from one ``make
signoff`` from a clean checkout of commit a7adf64 with ``SIGNOFF_FLAGS=--release``
(build/ a fresh link, 221 minutes of wall time). a7adf64 differs from ef7fe1c in run
records, documents and the log handling of the partition's clock ECO only. That run
built all nine configurations from the sources, ran ``signoff run --release`` on each,
whose record check holds the run's main figures to ``runs/signoff.csv``, and ran the own
checks of every revision and grade with their failing cases (excerpts of its reports in
``runs/release_1_3.rst``). A first release run, from
commit e8667e2, was stopped after three verdicts (SIGNOFF PASS for ``lfe_stage``,
``lfe_top`` and ``lfe_stage_b0``) when the clock ECO changed C0's base; its verdicts
count for nothing here.

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - level
     - revision
     - verdict of the recording run
     - release verdict, a7adf64
   * - ``lfe_stage``
     - A0
     - SIGNOFF PASS, 28 passed (e64a129)
     - SIGNOFF PASS, 29 passed
   * - ``lfe_top``
     - A0
     - SIGNOFF PASS, 29 passed (e64a129)
     - SIGNOFF PASS, 30 passed
   * - ``lfe_stage``
     - B0
     - SIGNOFF PASS, 29 passed (e64a129)
     - SIGNOFF PASS, 30 passed
   * - ``lfe_top``
     - B0
     - SIGNOFF PASS, 30 passed (e64a129)
     - SIGNOFF PASS, 31 passed
   * - ``lfe_stage``
     - HS
     - SIGNOFF PASS, 29 passed (e64a129)
     - SIGNOFF PASS, 30 passed
   * - ``lfe_top``
     - HS
     - SIGNOFF PASS, 30 passed (e64a129)
     - SIGNOFF PASS, 31 passed
   * - ``lfe_stage``
     - C0
     - SIGNOFF PASS, 29 passed (ef7fe1c)
     - SIGNOFF PASS, 30 passed
   * - ``lfe_top``
     - C0
     - SIGNOFF PASS, 30 passed (ef7fe1c)
     - SIGNOFF PASS, 31 passed
   * - ``lfe_top``
     - C1
     - SIGNOFF PASS, 30 passed (ef7fe1c)
     - SIGNOFF PASS, 31 passed

Every own check of every revision and grade passed (75 checks, C0's and C1's clock
windows among them: partition 120.8 to 179.4 ps, its SRAM pins 120.8 to 155.6 ps, the
block's ``clk_core`` sinks 232.5 to 318.5 ps and the partition pins 115.1 to 134.4 ps),
each of the 18 recorded failing cases failed as it must, C1's bench failed on C0's RTL
at its ``REVISION`` read as it must, and make exited 0. The record check passed on each
of the nine configurations, 140 figures in all.

C0 with spares against its targets, from the closing run (the release run gave the same
recorded figures; release 1.2's figure in brackets): workload power at TT 22.42 mW
(22.50) for the partition and 103.04 mW (103.35) for the block, limits 28.7 and
133.5 mW; the partition's logic power 5.90 mW, 32.1% under A0's 8.69 mW; setup at SS
+41.2 ps (+39.4) and +52.9 ps (+46.4), hold at FF with 10 ps of uncertainty +7.4 ps
(+12.6) and +8.2 ps (+9.1); no transition, capacitance or fanout violation at 90 ps;
static IR drop 0.22% and 0.73%; partition utilization 53.9% with the spares; SLVT 5.8%
and 3.8%; hold buffers 1.79% and 3.24% of cell area; clock insertion at SS 120.8 to
179.4 ps in the partition, 232.5 to 318.5 ps for the block's ``clk_core`` sinks and
115.1 to 134.4 ps at the partition pins; outline, ports, pins and pin order held to
A0's DEF at both levels.

C1 against its targets, from the same run: ``REVISION`` reads 0x00004301 in the bench's
five cases; the frozen table against C0's routed top counts no cell added, removed,
moved or resized; 11 spare cells of 7 groups carry the change, and 32 nets were routed
again; setup +52.9 ps and hold +8.2 ps at sign-off, flat timing with C0's partitions
+34.5 ps setup and +5.2 ps hold in ``func``; no transition violation; power, IR drop and
the clock windows are C0's.

Changes in 1.3:

* Spare groups of ten RVT cells without a flop, inputs tied low, outputs open, fixed and
  out of scan, repair and resizing: 21 in the partition, within 15 um of every point of
  its rows, and 64 at the top, within 20 um of every point and at least three by each
  read-data register of the register port (Design specification, section Spare cells).
* Each tie-high spare drives a net of its own.
* A clock ECO after routing, on extracted timing, sizes clock-tree buffers down at each
  level of C0 until every sink lies in its window, the partition pins included.
* Revision C1: ``REVISION`` at 0x0C reads 0x00004301; earlier revisions read 0 there
  (Interfaces and registers). Its RTL and bench changes are patches that make applies to
  copies.

``signoff/pending`` is empty, so no sign-off item is open in any level, revision or grade.
The limitations of release 1.2 stand for 1.3: requantizer-bound layers take C_out + 6
cycles a pixel, SRAM figures rest on typical-only views, and the IR-drop share of the
chip grid above the block has to be agreed with chip integration. A0's partition pins
stay 1.1 ps past the window of 110 to 140 ps planned before layout, the limitation of
release 1.0.

The hand-off views of all nine configurations were built after the release run by
``make handoff`` on that run's build (21.5 minutes, exit 0; none committed), C1's top in
``build/handoff/lfe_top_c1``. That make did not stop at the views: the layout flow's GDS
merge runs again on each call, A0's partition views are written by a rule that runs each
time it is asked for, and later stages follow file dates, so A0's top was laid out again
from its floorplan and the ECO stages of B0's, HS's, C0's and C1's tops and C0's
partition clock ECO ran again. Each rebuilt DEF came out equal to the one that the
release run signed off, in every component's master and place and in the routed nets,
for all nine configurations, so the views belong to the signed-off layouts. The
repeated work is an open weakness of the make files.

Release 1.2
-----------

Release 1.2 adds revision C0 of both levels: clock gates in front of every SRAM and of
the register groups that load rarely, at 1.0 GHz in A0's outline and pins, for at most
70% of A0's workload power (Integration notes, section Revision C0; ``runs/c0.rst``). A0,
B0 and HS are unchanged. One ``make signoff-c0`` from a clean checkout of commit abdf092
(58 minutes of wall time) was C0's closing run, whose figures are recorded in
``runs/signoff.csv``. The release verdicts come from one ``make signoff`` from a clean
checkout of commit acc6164 with ``SIGNOFF_FLAGS=--release`` (build/ a fresh link,
196 minutes of wall time). acc6164 differs from abdf092 only in run records and
documents. That run built all eight configurations from the sources, ran ``signoff run
--release`` on each, whose record check holds the run's main figures to
``runs/signoff.csv``, and ran the own checks of every revision and grade with their
failing cases.

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - level
     - revision
     - verdict of the recording run
     - release verdict, acc6164
   * - ``lfe_stage``
     - A0
     - SIGNOFF PASS, 28 passed (e64a129)
     - SIGNOFF PASS, 29 passed
   * - ``lfe_top``
     - A0
     - SIGNOFF PASS, 29 passed (e64a129)
     - SIGNOFF PASS, 30 passed
   * - ``lfe_stage``
     - B0
     - SIGNOFF PASS, 29 passed (e64a129)
     - SIGNOFF PASS, 30 passed
   * - ``lfe_top``
     - B0
     - SIGNOFF PASS, 30 passed (e64a129)
     - SIGNOFF PASS, 31 passed
   * - ``lfe_stage``
     - HS
     - SIGNOFF PASS, 29 passed (e64a129)
     - SIGNOFF PASS, 30 passed
   * - ``lfe_top``
     - HS
     - SIGNOFF PASS, 30 passed (e64a129)
     - SIGNOFF PASS, 31 passed
   * - ``lfe_stage``
     - C0
     - SIGNOFF PASS, 29 passed (abdf092)
     - SIGNOFF PASS, 30 passed
   * - ``lfe_top``
     - C0
     - SIGNOFF PASS, 30 passed (abdf092)
     - SIGNOFF PASS, 31 passed

Every own check of A0, B0 and HS passed, and every own check of C0 passed but the two
clock windows listed below, with the figures of C0's closing run (partition 128.1 to
180.5 ps against 120 to 180 ps; partition pins 110.4 to 145.8 ps against 110 to 140 ps),
so make exited 2 on C0's own checks alone. Each of the 15 failing cases of the four
revisions and grades failed as it must, C0's four among them (an SRAM gate held open
stops the workload on its assertion, late partition pins, a cut instance file, logic
power against itself).

C0 against its targets, from the closing run (the release run gave the same recorded
figures): workload power at TT 22.50 mW for the partition and 103.35 mW for the block
(limits 28.7 and 133.5 mW; A0 40.99 and 190.68 mW); the partition's logic power 5.98 mW,
31.2% under A0's 8.69 mW; setup at SS +39.4 and +46.4 ps, hold at FF with 10 ps of
uncertainty +12.6 and +9.1 ps; no transition, capacitance or fanout violation at 90 ps;
static IR drop 0.21% and 0.73%; SLVT 5.3% and 4.0%; hold buffers 1.65% and 3.12% of cell
area; 144 cycles a pixel; outline, ports, pins and pin order held to A0's DEF at both
levels. C0 draws 54 to 55% of A0's workload power at each level.

C0's hand-off views were built after the release run by ``make handoff-lfe_stage-c0
handoff-lfe_top-c0`` on that run's build (none committed). The partition's abstract and
its views at SS, TT and FF written again for them equal those that the top was laid out
on, and the FF view, written in a session of its own, carries FF delays (clock to
``dn_valid`` 128.5 ps at its smallest load, against 233.8 ps at SS).

Changes in 1.2:

* Each SRAM wrapper gates its macro's clock with the cycle's access, a write that takes
  the bank from a waiting read included, and asserts that the macro is clocked only on
  an access (Design review, C1 and C5).
* Ten register gates in the partition and eight at the top clock the groups that load
  rarely; scan shift holds them open (Design specification, section Revision C0).
* C0's structure is selected at synthesis, so A0's, B0's and HS's netlists are the
  released ones.

Open in C0, in ``signoff/pending``, on which C0 is not signed off:

* The partition's latest registers (lane 14's accumulators) are clocked at 180.5 ps at
  SS against the window's 180 ps; four tree structures were tried.
* The top's partition clock pins arrive at 110.4 to 145.8 ps at SS against the window of
  110 to 140 ps derived from the partition's planned insertion; three structures were
  tried. Every ``clk_core`` sink of the block lies within 230 to 320 ps (242.4 to 317.6
  ps).

The limitations of release 1.1 stand for C0: requantizer-bound layers take C_out + 6
cycles a pixel, SRAM figures rest on typical-only views (for C0 also the saving of the
SRAM gates, which is what the kit's views charge on each clock edge), and the IR-drop
share of the chip grid above the block has to be agreed with chip integration.

Release 1.1
-----------

Release 1.1 adds speed grade HS, both levels at 1.1 GHz (909 ps) on A0's RTL, outline
and pins, and keeps A0 and B0 as they are (Integration notes, section Speed grade HS).
One ``make signoff`` from a clean checkout of commit e64a129 (133 minutes of wall time)
built A0, B0 and HS from the sources and gave the sign-off verdicts below, whose figures
are recorded in ``runs/signoff.csv`` (``runs/hs.rst``). The machine of that run was then
replaced and its build lost, so the release verdicts come from a second ``make signoff``
from a clean checkout of commit 18be4b8, with ``SIGNOFF_FLAGS=--release`` (build/ a fresh
link, 138 minutes of wall time). 18be4b8 differs from e64a129 only in run records,
documents and the rule that keeps the HS top's constraints beside its ECO database. That
run built all six configurations from the sources again and ran ``signoff run --release``
on each, whose record check holds the run's main figures to ``runs/signoff.csv``; each
figure of the record came out equal to the closing run's at the record's precision. It
then ran the own checks of every revision and grade (all passed, and each failed its recorded bad input).

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - level
     - revision
     - sign-off verdict, e64a129
     - release verdict, 18be4b8
   * - ``lfe_stage``
     - A0
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``lfe_top``
     - A0
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``lfe_stage``
     - B0
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``lfe_top``
     - B0
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - ``lfe_stage``
     - HS
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``lfe_top``
     - HS
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

The sign-off reports of the release run at 18be4b8 give a clock skew at SS of 16.8 ps in
the HS partition and 25.1 ps at the HS top, and line and branch coverage of 100% and 100%
in the partition and 98.9% and 98.8% at the top.

Changes in 1.1:

* The HS partition is synthesized against 909 ps, keeps its edge rows free of cells that
  draw current (its IR drop falls to 0.33%), and aims its clock tree at 60 ps of slew over
  smaller clusters.
* The HS top keeps A0's netlist and pins and is closed by the ECO rounds of B0.
* The partition pins' clock window is derived from the common window and the partition's
  measured insertion (Design specification, section Speed grade HS). A0's pins, clocked
  at 136.4 to 141.1 ps, meet the window derived so for A0's partition (101 to 154 ps),
  which settles the limitation of release 1.0 that they lay 1.1 ps past 110 to 140 ps.
  Correction: that window was derived after layout from A0's measured insertion, the
  figure that it is then held against, so it settles nothing. Against the window of 110
  to 140 ps planned before layout, A0's pins stay 1.1 ps late, the limitation of
  release 1.0. A0's own check and figures are unchanged.
* The partition's IR drop of 0.91% in A0 and B0 comes from its north and south rails,
  which lie on the die edge and keep one via stack each; HS fills those rows with decap
  and filler (Integration notes, section IR drop).

``signoff/pending`` is empty, so no sign-off item is open in any level, revision or grade.
The limitations of release 1.0 stand for 1.1 and for HS, except the partition pins'
window, settled above: requantizer-bound layers take C_out + 6 cycles a pixel, SRAM
figures rest on typical-only views, and the IR-drop share of the chip grid above the
block has to be agreed with chip integration.

Release 1.0
-----------

Release 1.0 delivers Dalibarda-LFE in both revisions, A0 and B0, at both levels: the
stage partition ``lfe_stage`` and the top ``lfe_top``, which holds four copies of the
partition. A0 is the layout built from the RTL. B0 is the hold and transition ECO on the
routed A0 databases of both levels, with the same outline, pins, power grid, macros,
clock tree and flops, held to 10 ps of hold uncertainty and 90 ps of transition on every
net. The differences between the revisions are listed in Integration notes, section
Revisions A0 and B0.

For each level and revision the release contains the hand-off views that ``make
handoff`` builds (the routed database, GDS, LEF abstract, Liberty at SS, TT and FF, the
netlist, SPEF at each extraction corner and the SDC of each mode), the sign-off
configuration and the project's own checks. The documents are the Design specification,
Interfaces and registers, Buffet and credit protocol, Verification, Design review, the
Integration notes, these release notes and the run records.

Results
~~~~~~~

The verdicts come from one ``make signoff`` run from a clean checkout of commit
75128bd, and the release verdicts from ``signoff run --release`` on each configuration
on the same build. The release runs also judge the recorded figures, which the
recording run does not.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 22 30

   * - level
     - revision
     - sign-off verdict
     - release verdict
     - own checks
   * - ``lfe_stage``
     - A0
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - all pass, each fails its bad input
   * - ``lfe_top``
     - A0
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - all pass, flat timing with the partitions
   * - ``lfe_stage``
     - B0
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - hold buffers 1.81%, frozen layout, SLVT, scan shift
   * - ``lfe_top``
     - B0
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - hold buffers 1.91%, frozen layout, SLVT, scan shift, flat timing

The sign-off reports of the run at 75128bd give a clock skew at SS of 10.9 ps in the
partition in both revisions, and 23.1 ps at the top in A0 and 24.1 ps in B0. B0 has A0's
line and branch coverage and mutant figures at both levels (Verification, section
Coverage and mutants), and its own check reads the partition's utilization at 51.9%.
The dies measure 12,254.9 um2 and 173,093.5 um2 against the goals of 12,255 and
173,094 um2. A0 places 92,664 cells in all, four partitions of 18,804 and the top's
17,448, against the planned size of 141,000 (Design specification, section Area and
cells).

Changes in 1.0
~~~~~~~~~~~~~~

* The partition is signed off on a testbench at its own ports. That bench found two
  faults, and both were fixed: the down link no longer sends a word after a buffet error,
  and the throughput formula now counts the lanes' latency of six cycles in the
  requantizer time (Design review, R20 and R21).
* The row-end flags are gone from the partition's ports and the links (R19).
* An RTL assertion checks that a start never reaches a busy stage.
* The top's clock tree is built of SLVT buffers, and every ``clk_core`` sink of both
  levels lies in the window of 230 to 320 ps at SS.
* The top routes without global-route overflow.

Open items and limitations
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty, so no sign-off item is open at either level or revision.
These limitations stand:

* A requantizer-bound layer (more output channels than k x k x C_in) takes C_out + 6
  cycles a pixel rather than C_out. The required workload of 3x3 layers of 16 channels is
  lane-bound and runs at 144 cycles a pixel.
* The partition pins are clocked at 136.4 to 141.1 ps at SS, 1.1 ps past the
  specification's window of 110 to 140 ps. The window of every register and the port
  budgets hold.
* The SRAMs of both levels have typical timing and power views only. The figures that
  rest on them are estimates (Integration notes, section Estimates).
* The IR-drop limits give the whole 3% budget to the two levels, so the share left for
  the chip grid above the block rests on the measured figures only and has to be agreed
  with chip integration (Integration notes, section IR drop).
