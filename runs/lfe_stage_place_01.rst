Stage placement 01: first pass of the flow
==========================================

The first pass placed a trial netlist of ``lfe_stage`` (14,071 cells, 2,752 flops, made
with default synthesis settings before the synthesis script existed) in an outline of
79.812 x 141.75 um with die and core equal. It brought the flow scripts up from the
floorplan to detailed placement at 1.0 GHz, and stopped three times before it ran through.

Stops and fixes
---------------

The scan swap stopped on the first flop, ``u_buffet_ctrl.buffer_addr[0][0]``, whose
master could not be exchanged for ``SDFHx1_ASAP7_75t_R``. A master can only be exchanged for one with the same pins, and SDFH adds SE and SI. Each
flop is now made anew as the scan flop under its old name, with D, CLK and QN moved over
and SE tied to ``scan_en``.

The macro placer, which the flow runs after the script that fixes the macros, left the
fixed SRAMs alone but gave each a soft halo of 10 um on every side, so that the cells
would have filled 44% of the free rows instead of 31%. The halo would have closed the 12 um strip above the buffet column and the room south of
the weight store. The placer's halo is now zero, and the floorplan's own blockages keep
the pin channels.

Stitching stopped on the second chain, because one tie cell drove all four scan outputs
and the first chain had moved that tie's net. Each scan output now gets a net and a
buffer of its own from the last flop of its chain, and buffers and ties that are left
without loads are removed.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - figure
     - value
   * - worst setup slack (SS, ideal clocks)
     - +59.4 ps
   * - total negative slack
     - 0
   * - worst hold slack (FF, ideal clocks)
     - -8.2 ps
   * - design area (cells, taps, SRAMs)
     - 6,192 um2
   * - utilization
     - 54.7%

The worst path ran from a weight register through the 8 by 8 multiplier of lane 3 into
its product register (about 20 cells), with 59 ps to spare. The worst hold path went
from ``scan_in[3]`` straight into the first flop of its chain with no input delay. Hold is
repaired only after the clock tree.

No global route, picture or threshold count was taken of this layout, which was replaced
once the synthesis netlist arrived.
