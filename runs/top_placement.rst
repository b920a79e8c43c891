Top placement at 1.0 GHz
========================

The synthesized top (10,331 cells) was placed with the partition's own abstract and
timing views, written from the partition's placed database, one corner in each
session. Inside the partition the clock was still ideal, so the views leave out its
insertion delay, and the SRAMs in it have typical views only. The figures below are
therefore estimates for the paths that cross a partition pin. Timing is read at the
slow and fast corners with ideal clocks.

.. image:: top_placed.png
   :width: 300

Floorplan
---------

The partition abstract measures 86.45 x 141.75 um, and the outline follows from it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - placed
   * - die bounding box
     - 334.42 x 517.59 um
   * - L area
     - 86,113 um2
   * - left arm width, bottom arm height
     - 96.50 um, 152.01 um
   * - channels between stages
     - 10.00 um (stages 1 and 0), 10.03 um (stages 2 and 3)
   * - stage 0, 1, 2, 3 (lower-left corner, orientation)
     - (5.01, 313.76) MY, (5.04, 162.01) R0, (106.51, 5.00) R0, (202.99, 5.00) MX
   * - input SRAMs
     - (1.08, 474.53) and (37.80, 474.53), MY
   * - output SRAMs
     - (316.62, 1.10) and (316.62, 43.10), R0
   * - core (rows and macros)
     - 79,922 um2
   * - utilization of the core (cells, taps, macros)
     - 67.8%
   * - cells in the rows
     - 8.5% (16,036 cells of 2,084 um2, and taps)

The input SRAMs stand under the top edge of the left arm with 20 um between them, both
pins east, and the output SRAMs in one column against the east and bottom core edges,
pins west. The pixel pins lie on the notch edge at y = 470.5 to 509.2 um, the feature
pins on the bottom edge at x = 302.7 to 315.6 um, the weight pins on the bottom edge at
x = 9.9 to 35.3 um, and the register, clock, reset and scan pins on the left edge at y =
5.1 to 146.9 um. The data registers sit close to their pins:

.. code-block:: text

   port registers pixel       64 ports, median   29.3 um, largest   34.6 um
   port registers feature     68 ports, median    8.5 um, largest   66.1 um
   port registers weight     131 ports, median   13.2 um, largest   28.4 um

Distances between the centres of the pin groups of each link:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - link
     - um
   * - pixel pins to stage 0 up link
     - 44.8
   * - stage 0 down link to stage 1 up link
     - 10.1
   * - stage 1 down link to stage 2 up link
     - 43.6
   * - stage 2 down link to stage 3 up link
     - 23.3
   * - stage 3 down link to feature pins
     - 172.6

The last one includes the path through the output staging SRAMs. The down link of
stage 3 leaves at the top of the bottom arm and the feature pins are on the bottom edge,
so ``feature_out`` spans the height of the arm.

Setup repair at placement
-------------------------

The stock flow buffers long wires after global placement but repairs setup only after
the clock tree. On the top that left the reset and port paths with chains of buffers
laid for slew. The worst ends, grouped by start and end:

.. code-block:: text

   u_core_reset.stages[1] -> feat_tvalid                              -288.8 ps
   feat_tready -> u_feature_out.row_position[*]             8 ends    -181.4 ps
   feat_tready -> u_feature_out.queue_head[*]               2 ends    -160.3 ps
   u_core_reset.stages[1] -> pix_tready                               -143.3 ps

A setup repair now runs between global and detailed placement (``flow/top/repair.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ideal clocks
     - stock placement
     - with setup repair
   * - WNS, slow corner
     - -343.9 ps
     - -29.8 ps
   * - TNS, slow corner
     - -3,634.9 ps
     - -49.8 ps
   * - failing ``clk_core`` endpoints
     - 24
     - 2
   * - worst hold slack, fast corner
     - 2.5 ps
     - 2.9 ps

The WNS is within 50 ps of the period. The two ends that miss are the ready and valid
outputs that the core reset forces low:

.. code-block:: text

   max_delay/setup group clk_core
   Endpoint                              Delay  Delay  Slack
   feat_tvalid (output)                  420.0  449.8  -29.8 (VIOLATED)
   pix_tready (output)                   420.0  440.0  -20.0 (VIOLATED)
   wgt_tready (output)                   420.0  377.4   42.6 (MET)
   u_feature_out.held[9]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  942.3  898.9   43.4 (MET)

   max_delay/setup group path delay
   feat_tvalid (output)                  450.0  466.9  -16.9 (VIOLATED)
   pix_tready (output)                   450.0  457.0   -7.0 (VIOLATED)
   wgt_tready (output)                   450.0  387.6   62.4 (MET)

The cause is in the RTL. ``pixel_in`` drives ``pix_tready = ready_q & rst_n`` and
``feature_out`` drives ``feat_tvalid = out_valid & rst_n``, where ``rst_n`` is the output
of the single ``u_core_reset`` synchronizer in ``lfe_top``. Its flops were placed at
(81.0, 132.8) um, 375 um from ``pix_tready`` and 368 um from ``feat_tvalid``, and the
420 ps output budget does not cover the clock to output of the asynchronous flop and
that much wire. No single place serves both ports, since they lie 700 um apart along
the L. Once the clock tree is built, its insertion delay comes out of the same 420 ps,
so these two outputs will miss by far more. A ``reset_sync`` of its own in ``pixel_in``,
``feature_out`` and ``weight_loader``, each fed by ``rst_core_n`` and ``scan_mode``, would
put the forcing flop beside its pins, and the rest of the top could keep ``core_rst_n``.

Other checks
------------

A global route of the placed top (not saved) ended with 2 tracks of overflow, one on M2
and one on M6, and 264,908 um of wire. Its tightest spot is at the up-link pins of stage
2, beside the inner corner of the L. ``check_power_grid`` found every shape of VDD and
VSS connected, and ``check_placement`` was clean. The early sign-off run on the placed
DEF gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passed. It judged no path into or out of the partitions, because the partition's views
were not yet where its configuration expects them.

Not done
--------

The top's scan flops are neither swapped nor stitched. The partition's swap script
stops at the reset synchronizers' flops, which have no scan twin, and the top needs
chains 4 and 5 split by clock. The clock tree, routing and IR drop were not run, and
hold was read with ideal clocks only.

The clock tree is not built at placement. It will take the partitions' insertion delay
from their views and balance the top's registers against it, aiming at the 250 ps to
every ``clk_core`` sink of both levels that the specification's Clock insertion section
sets, with the staging SRAMs' clock pins on the register tree.
