Release notes
=============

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

Changes in 1.1:

* The HS partition is synthesized against 909 ps, keeps its edge rows free of cells that
  draw current (its IR drop falls to 0.33%), and aims its clock tree at 60 ps of slew over
  smaller clusters.
* The HS top keeps A0's netlist and pins and is closed by the ECO rounds of B0.
* The partition pins' clock window is derived from the common window and the partition's
  measured insertion (Design specification, section Speed grade HS). A0's pins, clocked
  at 136.4 to 141.1 ps, meet the window derived so for A0's partition (101 to 154 ps),
  which settles the limitation of release 1.0 that they lay 1.1 ps past 110 to 140 ps.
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
