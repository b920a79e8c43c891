First synthesis
===============

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) against the
functional mode of their constraints, with ``make synth-lfe_stage`` and
``make synth-lfe_top``. The stage was built at full size (LANES = 16), and the top with
``lfe_stage`` as a black box. The settings and outputs are described in
``tools/README.rst``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - ``lfe_stage``
     - ``lfe_top``
   * - standard cells
     - 14,665
     - 10,331
   * - logic cells (without ties and buffers)
     - 14,660
     - 10,327
   * - flops
     - 2,936
     - 3,248
   * - clock gates
     - 2
     - 0
   * - SRAM macros
     - 7
     - 4
   * - stage blocks
     -
     - 4
   * - standard cell area
     - 2,099.6 um2
     - 1,546.6 um2
   * - RVT, LVT, SLVT cells
     - 12,456, 2,209, 0
     - 10,069, 262, 0
   * - SLVT share
     - 0.0%
     - 0.0%
   * - worst path by the synthesis estimate
     - 3 ps to spare
     - 5 ps to spare

Every register bit of the RTL has its own flop in both netlists, with the RTL's name and
polarity. The figures are those of ``counts.txt``::

    cells 14665
    flops 2936
    rvt 12456
    lvt 2209
    slvt 0
    cell_area_um2 2099.6

The latest paths of the stage are the buffet occupancy update in ``buffet_ctrl``, the
accumulate of each ``mac_lane`` and the rounding stage of ``requant``, all within 5 ps of
the clock by the estimate. At the top they are the word counts of ``pixel_in`` and
``feature_out`` and the weight skid buffer behind ``wgt_tvalid``.

Threshold voltages
------------------

The cells are taken from the RVT and LVT libraries, with RVT named first, so that every
flop and tie cell is RVT and the port drivers of the limits (``BUFx4_ASAP7_75t_R``) are in
the loaded set. Logic may use LVT where time is short. SLVT is left out because the
estimate met the clock without it, so the whole SLVT allowance of 28% stays for the
layout's timing repair, which is expected to spend it on the lane multipliers and the
requantizer. The alternatives were built once each on the stage.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 14 16

   * - thresholds and settings
     - cells
     - area (um2)
     - SLVT
     - spare (ps)
   * - RVT, LVT, first build
     - 15,026
     - 2,108.7
     - 0%
     - 0
   * - RVT alone, extra derate
     - 16,419
     - 2,260.9
     - 0%
     - 1
   * - LVT, RVT, extra derate
     - 14,810
     - 2,103.0
     - 0%
     - 2
   * - RVT, LVT, SLVT, extra derate, more effort
     - 14,295
     - 2,062.7
     - 6.8%
     - 4
   * - RVT, LVT, extra derate, more effort (chosen)
     - 14,665
     - 2,099.6
     - 0%
     - 3

The extra derate builds every register-to-register path against a late derate 5% above
the constraints' own, which leaves room for what placement and the clock tree lose. It
cost 0.9% of cell area.

Size against the estimate
-------------------------

The stage came out 39% under the estimate of 24,000 cells and the top 26% under its
14,000. LANES is already at 16, the largest legal value and therefore the one nearest the
estimate, so it stays. The counts are those of the synthesized netlists and leave out
what layout adds. Scan replacement swaps flops one for one, but the clock tree, the port
and repair buffers, the hold buffers at the SRAM pins and on the scan paths, and the tap
cells are all still to come. The lanes hold 1,056 of the stage's 2,936 flops. The largest
group at the top, 1,270 of 3,248 flops, is the link and pipeline registers of
``stage_links``, which carry the 128-bit weight bus and the configuration to all four
stages.

Constraint checks
-----------------

``signoff run signoff/lfe_stage.toml --early build/lfe_stage/synth/synth.v`` and the
same for ``lfe_top`` both ended in SIGNOFF PARTIAL, which is the best verdict of an
early run. The groups lock, sdc, constrained and exceptions passed in both modes at
three corners::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed

The top's run could not judge the paths into and out of the stages, because no timing
view of the placed stage exists yet.

Open items
----------

The crossing check was run on an unplaced netlist of the top and fails the reset entry in
functional mode. ``reset_sync`` selects between the raw reset pin and the synchronizer
output with ``scan_mode``, and synthesis builds that selection glitch-free with a
consensus term that also reads the raw pin. The case analysis of ``scan_mode`` therefore
does not cut the raw pin off from the 951 flops behind the synchronizers. Writing the
output as ``stages[1] & (rst_in_n | ~scan_mode)`` makes the crossing check pass on a
scratch build, and in scan mode the reset pin then still asserts at once and is released
through the two synchronizer stages. This change to ``reset_sync`` has not been made.

The structure check on the unplaced netlists leaves only the scan ports, which are
unread or tied low until the chains are stitched. No slack, hold, equivalence or
simulation check was run on these netlists.
