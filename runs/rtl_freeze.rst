RTL freeze of revision A0
=========================

The RTL of both levels is frozen at commit 64f6080 (Drop the scan bypass of the reset
synchronizers). From this commit on, ``rtl/`` changes only through an ECO patch, and CI
holds coverage as well as the testbench and mutants.

At the freeze the bench passes all twelve runs at both levels, and the whole sign-off
runs measured 99.0% of lines and 98.7% of branches on the partition (coverage of the top
in the top's sign-off record). The partition's mutant score, 25 of 30 against 26, stays
open with its reasons in the pending list.

Outlines
--------

The outlines follow from 52% partition utilization and are the ones that the layouts of
this revision use.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - outline
     - figures
   * - ``lfe_stage``
     - rectangle 86.454 x 141.75 um, core 85.374 x 141.75 um
     - die 12,254.9 um2, 51.9% utilization of the core
   * - ``lfe_top``
     - L with corners (0, 0), (0, 517.59), (96.498, 517.59), (96.498, 152.01),
       (334.422, 152.01), (334.422, 0) um
     - bounding box 334.422 x 517.59 um, L area 86,113 um2

Changes since the trial netlist
-------------------------------

Each change after the first RTL came from a report, a review or a failing check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - credit-loop assertions in ``stage_link`` and ``stage_links``
     - design review R3 asks for a check of the 4-cycle loop on every link
   * - AND in place of a multiplexer in ``reset_sync``, then no scan bypass at all
     - the reset crossing failed in functional mode on the multiplexer's consensus term,
       and the bypass made a path from ``rst_core_n`` to ``feat_tvalid`` in shift mode
       that missed its bound by 224 ps at SS in the top's sign-off
   * - reset synchronizers beside the pixel, weight and feature ports
     - ``pix_tready`` and ``feat_tvalid`` missed the 550 ps output budget by 20 and 30 ps
       at placement, forced low from the elbow 370 um away
   * - byte insert by constant selects in ``out_pack``
     - the mutation run's flattened stage lost all bytes but the first of every word

Changes after the freeze
------------------------

Each change after the freeze is listed with the finding that caused it. Every level is
rebuilt from the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - ``up_last`` and ``dn_last`` removed from the partition's ports and from the links
       of both levels, with the row-end flags of ``window_seq``, ``requant``,
       ``out_pack`` and ``stage_link``
     - design review R19: no stage read ``up_last``, and the chain behind ``dn_last``
       reached no port of the top, so its cells served no function
   * - assertion ``start_meets_idle_stage`` in ``lfe_top``
     - design review R16 named only the multi-strip runs; no check stated that a start
       never reaches a busy stage
   * - ``lfe_stage``: the packer's byte input masked by the stage's error flag
     - design review R21: after a buffet error the gated lanes and requantizer stopped
       mid-pixel and a wrong word left on the down link; the partition bench's
       shrink-beyond-capacity case failed on the frozen RTL with ``dn word 1 (pixel 1,
       word 0): 000000001a18ff16, expected 0000000011effe0a``

Revision C0
-----------

Revision C0 changes the RTL of both levels under the define ``LFE_C0``, whose default is
A0's structure; A0's netlists of both levels synthesize byte-identical to the released
ones from the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - a clock gate in front of every SRAM, inside its wrapper, enabled by the chip
       enable, with the assertion ``sram_clocked_only_on_access``
     - A0's power report (runs, Revision C0): the seven partition SRAM views drew
       19.8 of the partition's 41.0 mW and the four staging views 11.3 mW, charged on
       every clock edge whatever the accesses; review row C5 asks for the assertion
   * - clock gates on the register groups that load rarely, at both levels
     - the same report: the requantizer's flops drew 0.870 mW while working 16 of 144
       cycles, the weight store's write registers 0.290 mW while loading only when idle,
       the result set loads once a pixel
   * - bank enables of ``buffet_ctrl`` formed without the blocking and drain decisions,
       with the assertion ``bank_enable_is_access``
     - the SRAM gate's enable is checked at the gate's clock pin, earlier than the
       macro's, and the bank select was the partition's worst class at 909 ps
