Stage placement 04: synthesis netlist with extra derate
=======================================================

The synthesis script's chosen build (14,665 cells, 2,936 flops, 2,099.6 um2, RVT and
LVT only) was placed in the floorplan of run 03 with ``make -f tools/flow.mk
lfe_stage-ci``. This is the layout that CI rebuilds.

.. image:: lfe_stage_place_04.png
   :width: 240

The buffet banks stand in one MY column on the west edge, with the hatched soft channel
of 10 um in front of their pins. The weight store sits R0 at the north-east corner with
its own channel to the west. The up-link pins are at the north-west corner, the
down-link pins at the south-east corner, and the weight, configuration, clock, reset and
scan pins along the south edge east of the buffet channel.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - run 03
     - run 04
   * - standard cells after placement
     - 19,676
     - 19,789
   * - worst setup slack (SS, ideal clocks)
     - +39.5 ps
     - +70.8 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack (FF, ideal clocks)
     - -8.0 ps
     - -8.0 ps
   * - global route overflow
     - not kept
     - 0
   * - design area (cells, taps, SRAMs)
     - 6,248 um2
     - 6,259 um2
   * - utilization
     - 51.6%
     - 51.7%
   * - SLVT share
     - 2.9%
     - 3.2% (640 cells)

The slack is measured on estimated wires with ideal clocks, at SS with the constraints'
derates, uncertainty, scan flops and clock gates. SRAM arcs come from the kit's
typical-only views with the constraints' extra 10%, so the SRAM paths below are
estimates.

Moving the south pin group by one M5 track (48 nm) and placing again gave +54.7 ps, so
differences of about 15 ps between two layouts are within the placer's spread and
decide nothing. The layout from a clean build folder is the same from run to run.

The global route needed one round beyond its first pass to clear 6 tracks of overflow,
and used 20% of the resources of M2 to M5. Its tightest gcell was at 95% near (29, 58) um,
at the mouth of the buffet channel.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 14 12

   * - path
     - cells
     - slack (ps)
   * - ``mac_lane`` accumulate: ``u_lane.clear`` (fanout 11, then 20) into the clear
       select and the 32-bit accumulate adder, 8 full adders in ripple, to ``acc[31]``
     - 21
     - +70.8
   * - the same in lanes 7, 13, 5 and 1
     -
     - +71.5 to +76.1
   * - ``mac_lane`` multiply: ``weight_q`` to ``product[14]`` of lane 0
     -
     - +76.2
   * - out of the SRAMs, worst from the buffet read data into ``window_seq.hold_data``
     -
     - +252.8
   * - into the buffet banks (``addr_in`` of bank 5)
     -
     - +147.7
   * - hold into the weight store (``wd_in[118]``, 50 ps hold of the SRAM view)
     -
     - -1.7

The worst hold path runs from ``scan_in`` straight into the first flop of a chain. Hold
is repaired after the clock tree. The SRAM views ask for 50 ps of hold at every input.
An allowance of five BUFx2 an input comes to about 32 um2 for a buffet bank (73 inputs)
and 60 um2 for the weight store (138 inputs), and their soft channels (216 and 840 um2)
keep that room next to the pins.

Checks
------

The flow's own checks after detailed placement passed (every endpoint constrained, legal
placement, SRAMs fixed and R0 or MY, every supply pin connected, both grids connected).
The log scan found no constraint that matches nothing. The floorplan check passed::

    utilization 51.7%
    scan chains: 734 734 734 734
    floorplan check passed

The four chains hold 734 flops each. Their hops from one flop to the next add up to
7.2 mm, 2.4 um on average, and ``scan_en`` reaches the 2,936 SE pins through a buffer tree
(the port itself drives the two clock gates and one buffer).

Each check was also seen to fail once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - finding
   * - the case ``tests/cases/lfe_stage_floorplan_bad.tcl`` (weight store turned MX,
       ``up_valid`` moved to the east edge on M4, chain 2 cut at ``scan_in[2]``)
     - 10 faults, among them the orientation, the lost pin channel, the pin side and
       layer, the mirrored partner of ``dn_valid``, and 734 flops in no chain
   * - the placed design under constraints without the ``sts_*`` output delays
     - the post-placement check stopped on 4 unconstrained endpoints
   * - the placed design with a buffet bank turned R90 and one cell's VDD pin cut
     - illegal placement, bank not fixed, not R0 or MY, outside the core, 1 supply pin
       unconnected, both grids unconnected
   * - constraints naming a port, a pin and registers that do not exist, read once by hand
       and their warnings put beside the flow's logs
     - ``lfe_stage-placed`` stopped on the log scan
   * - the floorplan stage's log removed
     - ``lfe_stage-placed`` stopped, as the logs could not be read

The middle cases were run by hand on copies in the build folder. Only the first is kept
as a make target (``lfe_stage-check-bad``).

``signoff run signoff/lfe_stage.toml --early build/lfe_stage/placed.def`` gave SIGNOFF
PARTIAL with lock, placement (taps of all 19,789 cells), exceptions, constrained and sdc
passed, in 50 s.

Time
----

From a clean build folder, ``lfe_stage-ci`` (floorplan to detailed placement, views,
log scan, floorplan check and the bad case) took 44 s on 6 cores. Global placement was
the longest step at 8 s.

Not run
-------

The clock tree, routing and hold repair are not part of this flow yet, and the shift mode
was not timed at placement. The equivalence of ``build/lfe_stage/placed.v`` with the RTL
is the job of ``lfe_stage-equiv`` and is not part of this record.
