Stage placement 02: outline from the synthesis netlist
======================================================

This run placed the first netlist of the synthesis script (15,026 cells, 2,936 flops,
2,108.7 um2 of cells) in the outline derived below, with die and core equal.

Outline
-------

The six buffet SRAMs stand in one column on the west edge, 6 x 21.6 = 129.6 um, which
sets the height. A strip of 12.15 um (45 rows) above the column keeps the north-west
corner free for the up-link pins and their registers, so the core is 141.75 um high.
The width follows from 52% utilization at placement.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - part
     - area (um2)
   * - cells of the synthesis netlist
     - 2,108.7
   * - scan flops, taps, port and repair buffers, scaled as in run 01 (placed cells and
       taps 1.29 times the netlist's cells)
     - 609
   * - SRAMs (6 of 16.72 x 21.6, 1 of 16.72 x 84.0)
     - 3,571.4
   * - total
     - 6,289
   * - core at 52%
     - 12,095

That gives a width of 85.33 um, rounded up to 85.374 um (1,581 sites).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - figure
     - value
   * - worst setup slack (SS, ideal clocks)
     - +50.2 ps
   * - total negative slack
     - 0
   * - worst hold slack (FF, ideal clocks)
     - -7.0 ps
   * - global route overflow
     - 0
   * - design area (cells, taps, SRAMs)
     - 6,245 um2
   * - utilization
     - 51.6%
   * - SLVT share
     - 3.8% (737 of 19,623 cells)

The global route left 2 tracks of overflow after its first pass and none after one more
round, with 20% of the routing resources of M2 to M5 in use.

Fault found
-----------

The floorplan check, run on this layout for the first time, found 490 supply pins on M1
and M2 besides those on the M5 straps::

    floorplan check: supply pin VDD on M2
    floorplan check: supply pin VDD on M1

With the core on the die edge, the end of every rail that meets the east or west edge is
made a pin of the grid. The core was moved 0.54 um in from the east and west die edges
in run 03, and the rails now end inside the die.
