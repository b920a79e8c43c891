Stage placement 03: core margin for the rails
=============================================

Run 02 put the core on the die edge, and the rail ends on the east and west edges became
supply pins on M1 and M2. This run moved the core 0.54 um (10 sites) in from the east and
west die edges, so the die is 86.454 x 141.75 um and the core 85.374 x 141.75 um as
before. The north and south edges, which carry every signal pin, did not move.

The south-west pin group was also packed onto every second M5 track (0.096 um) instead of
every third, so that it ends at 50 um, 58% of the way along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - run 02
     - run 03
   * - supply pins off M5
     - 490
     - 0
   * - worst setup slack (SS, ideal clocks)
     - +50.2 ps
     - +39.5 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack (FF, ideal clocks)
     - -7.0 ps
     - -8.0 ps
   * - utilization
     - 51.6%
     - 51.6%
   * - SLVT share
     - 3.8%
     - 2.9%

The floorplan check passed on this layout::

    utilization 51.6%
    scan chains: 734 734 734 734
    floorplan check passed

The worst path stayed in the requantizer's first multiply stage, from ``u_cfg.scale`` to
``u_requant.product_high[39]``, and lost 11 ps. The global route of this layout was not
kept.
