Integration notes
=================

``lfe_top`` is placed in the chip as one hard block with an L-shaped outline. The camera
ISP fills the notch above the bottom arm and right of the left arm, and the bottom edge
faces the NPU. The block is delivered in two revisions, A0 and B0, with the same
outline, pins and power grid. All coordinates below are in um in the block's own frame,
with the origin at the lower-left corner of the die and the block placed R0.

Outline
-------

The die is the L itself, and the core is inset by 1.08 um (four rows) from every edge,
the notch edges included. The notch is outside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - die
     - core
   * - lower left
     - (0, 0)
     - (1.08, 1.08)
   * - lower right
     - (334.422, 0)
     - (333.342, 1.08)
   * - upper right of the bottom arm
     - (334.422, 152.01)
     - (333.342, 150.93)
   * - inner corner of the notch
     - (96.498, 152.01)
     - (95.418, 150.93)
   * - upper right of the left arm
     - (96.498, 517.59)
     - (95.418, 516.51)
   * - upper left
     - (0, 517.59)
     - (1.08, 516.51)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - size
     - die
     - core
   * - area of the L
     - 86,113 um2
     - 84,278 um2
   * - bounding box
     - 334.422 x 517.59 um
     - 332.262 x 515.43 um
   * - area of the bounding box
     - 173,093 um2
     - 171,258 um2

The sign-off command reports the bounding-box areas. The derivation of the outline from
the partition size, the 5 um edge margin and the 10 um channels is given in Design
specification, section Top outline.

Signal pins
-----------

The block has 362 signal pins on three edges. The top edge, the right edge and the notch
floor (y = 152.01) carry none. Each pin is a rectangle 0.024 um wide on the layer of its
edge. On the left and bottom edges the pins are 0.084 um long and touch the die edge,
and they stand 0.192 um apart. On the notch edge the pins are 0.2 um long at a pitch of
0.576 um, and each ends 0.096 um inside the die edge. The router treats the notch as a
wide obstruction, and this gap clears the spacing that wide metal needs. Positions are
pin centres. Every bus index increases upward on the left and notch edges and to the
right on the bottom edge.

Left edge
~~~~~~~~~

The pins are on M4 with their centres at x = 0.042. The scan pins, clocks and resets
were placed as one unordered group, so their order is as listed.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - pins, in order of increasing y
     - y
   * - ``scan_in[5]``, ``scan_in[4]``
     - 5.148, 5.340
   * - ``scan_mode``, ``scan_en``, ``clk_core``, ``clk_reg``, ``rst_core_n``
     - 129.564 to 130.332
   * - ``scan_out[1]``, ``scan_out[2]``, ``scan_out[3]``, ``scan_out[0]``,
       ``scan_out[5]``, ``scan_out[4]``
     - 130.524 to 131.484
   * - ``scan_in[2]``, ``scan_in[3]``, ``scan_in[1]``, ``scan_in[0]``
     - 131.676 to 132.252
   * - ``rst_reg_n``, ``reg_ack``
     - 132.444, 132.636
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 132.828 to 138.780
   * - ``reg_addr[0]`` to ``reg_addr[7]``
     - 138.972 to 140.316
   * - ``reg_req``
     - 140.508
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 140.700 to 146.652
   * - ``reg_we``
     - 146.844

Bottom edge
~~~~~~~~~~~

The pins are on M5 with their centres at y = 0.042. The weight pins lie under the elbow
and the feature pins under the output band.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - pins, in order of increasing x
     - x
   * - ``wgt_tdata[0]`` to ``wgt_tdata[127]``
     - 9.948 to 34.332
   * - ``wgt_tdest[0]``, ``wgt_tdest[1]``
     - 34.524, 34.716
   * - ``wgt_tlast``, ``wgt_tready``, ``wgt_tvalid``
     - 34.908, 35.100, 35.292
   * - ``feat_tdata[0]`` to ``feat_tdata[63]``
     - 302.748 to 314.844
   * - ``feat_tlast``, ``feat_tready``, ``feat_tuser``, ``feat_tvalid``
     - 315.036, 315.228, 315.420, 315.612

Notch edge
~~~~~~~~~~

The pixel pins face the ISP across the inner edge of the notch (x = 96.498), level with
the input staging memories. They are on M4 with their centres at x = 96.302, so each
pin spans x = 96.202 to 96.402.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - pins, in order of increasing y
     - y
   * - ``pix_tdata[0]`` to ``pix_tdata[63]``
     - 470.556 to 506.844
   * - ``pix_tlast``, ``pix_tready``, ``pix_tuser``, ``pix_tvalid``
     - 507.420, 507.996, 508.572, 509.148

``pix_tlast`` and ``pix_tuser`` are not used by the engine, which frames the pixel stream
by counting words, so their values do not matter.

Power pins and grid
-------------------

The supply pins of the block are its M7 straps. They run vertically over the whole
length of each arm. Over the left arm (x below 96.498) they span y = 1.071 to 516.519,
and over the bottom arm y = 1.071 to 151.938.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 34 30

   * - net
     - layer
     - width
     - strap centres
     - straps
   * - ``VDD``
     - M7
     - 0.544 um
     - x = 6.18 + 5.4 n, up to 330.18
     - 61, of which 17 over the left arm
   * - ``VSS``
     - M7
     - 0.544 um
     - x = 3.48 + 5.4 n, up to 332.88
     - 62, of which 18 over the left arm

The chip grid connects to these straps from M8, which runs horizontally across them,
with V7 cuts inside the 0.544 um strap width. Every strap of both nets must be
connected, because the block's IR drop was computed with every M7 strap held at the
supply. The M7 tracks between the straps carry the block's signal wires, so no V7 cut may
land anywhere else on the block. The block's V6 arrays needed a cut pitch of 0.34 by
0.08 um because the default arrays broke the cut spacing rule, and the chip's V7 arrays
should be checked against the same deck. The pitch of the M8 straps is the chip's
choice, within the drop left to it (see IR drop).

The grid below the pins is listed for reference. Each partition's supply pins are its
own M5 straps, which the top's M6 straps cross, and the staging SRAMs are fed from M5
straps of their own above their M4 supply bars.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - layer
     - direction
     - width
     - placement
   * - M1, M2
     - horizontal
     - 0.018 um
     - rails along the rows, 0.54 um apart per net
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um pitch per net, 2.16 um over the staging SRAMs, none over the partitions
   * - M6
     - horizontal
     - 0.288 um
     - 2.7 um pitch per net, ``VSS`` at y = 2.28 + 2.7 n and ``VDD`` at y = 3.63 + 2.7 n
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um pitch per net, the supply pins above

IR drop
-------

The requirement of 3% static IR drop per rail is shared between the two levels, because
their drops add. Each level's share is a sign-off limit. The partition's drop is
measured from its M5 supply pins, and the top's from its M7 supply pins to its own cells
and macros and to the partitions' pins. Both are computed at the typical corner, at the
power of the sustained workload, with every supply pin of the level held at the supply.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - part of the path
     - limit
     - A0
     - B0
   * - ``lfe_stage``, M5 pins to cells and SRAMs
     - 1.0%
     - 0.91%
     - 0.91%
   * - ``lfe_top``, M7 pins to cells, SRAMs and partition pins
     - 2.0%
     - 1.33%
     - 1.33%
   * - both levels
     - 3.0%
     - 2.24%
     - 2.24%
   * - left for the chip grid above the M7 pins
     - none
     - 0.76%
     - 0.76%

The figures are those of the sign-off runs of the closing run at commit 75128bd. The
limits give the whole 3% to the two levels, so no share of it is reserved for the chip
grid above the block. The block uses 2.24%, which leaves 0.76% of the supply for the
drop from the chip's supply to the M7 pins. That margin holds only as far as the
measured figures do. The partition's worst node lies in its top row at the west corner,
above the buffet SRAM column, beside the up-link input buffers. B0 only adds, resizes
and moves cells, and its drop is computed the same way on the same grid.

The partition's north and south rows have their rails on the die edge, where the grid
has no via from M2 to M5, so each of those two rails is fed from a single via stack. The
0.91% of A0 and B0 is the drop along the north rail to the up-link input buffers, with
the activity of the partition's own testbench, which toggles every input in every cycle.
An own analysis of the same layout by the same method, with the activity of the top's
testbench at those inputs, read 0.30% on VDD and 0.44% on VSS, where the clock root
buffer stands on the south rail. The A0 and B0
figures therefore stand and are conservative for the chip, where the stage inputs come
from registers. They carry no margin beyond the measured value, and the figure of the
chip grid above should not be widened on the strength of that conservatism. HS keeps
those two rows free of cells that draw current (see Speed grade HS).

The macro power of the IR analysis of both levels is each SRAM's power from its Liberty
view plus the specification's figure for that macro (Design specification, section Power
grid and IR drop), so SRAM power is counted from both sources and the IR figures of
every revision and grade are conservative.

Routing over the block
----------------------

The partitions route up to M5 inside their own outlines, and the top routes its signals
on M2 to M7 over the whole L, partitions included. M1 and M2 carry the rails, and M5, M6
and M7 the straps. The block was extracted with no metal above M7.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layers
     - in the block
     - chip use inside the outline
   * - M1 to M6
     - cells, signal wires, rails and straps
     - none
   * - M7
     - signal wires and the supply pins
     - none, except V7 cuts landing on the supply straps
   * - M8, M9
     - nothing
     - free for signal wires and the chip grid

Chip wires reach the pins from outside the outline on the pin's own layer. At the notch
edge an M4 wire must continue 0.096 um across the die edge to meet a pixel pin, and the
block leaves that gap free of M4. M8 signal wires over the block couple to the block's M7
wires, which the block's own parasitics do not include.

Clocks
------

``clk_core`` and ``clk_reg`` enter on the left edge of the elbow, next to the register
port. Both are timed with a ``BUFx4_ASAP7_75t_R`` driving the pin, like every other
input, and clock transitions are limited to 90 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 14 46

   * - clock
     - pin centre
     - layer
     - period
   * - ``clk_core``
     - (0.042, 129.948)
     - M4
     - 1.0 ns in ``func``, 10.0 ns in ``shift``
   * - ``clk_reg``
     - (0.042, 130.140)
     - M4
     - 10.0 ns, asynchronous to ``clk_core``

The ``clk_core`` port feeds the four partition clock pins first, each by a chain of
buffers of its own, and reaches the top's own registers about one partition insertion
later, so that the registers on both sides of every link between the levels are clocked
together (Design specification, section Clock insertion). The table gives the clock
arrival from the block's clock pin at each sink, midway between the early and late
arrival without derates. The figures were measured with ``make lfe_top-timing
STEP=6_final`` on the A0 layout of the clock run (``runs/clock_run.rst``) with the flow's
extracted parasitics; the row of the top's registers takes in every ``clk_core``
register group of that report.

.. list-table::
   :header-rows: 1
   :widths: 36 10 27 27

   * - sinks
     - count
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - ``clk_core`` pins of the four partitions
     - 4
     - 112.7 / 120.5 / 128.4
     - 72.6 / 80.8 / 87.7
   * - ``clk_core`` registers of the top
     - 2,981
     - 247.6 / 268.0 / 283.7
     - 163.6 / 174.2 / 189.6
   * - of which pixel port registers
     - 78
     - 269.8 / 281.8 / 282.8
     - 177.2 / 187.8 / 189.1
   * - of which weight port registers
     - 267
     - 257.5 / 264.7 / 267.0
     - 169.1 / 172.4 / 174.5
   * - of which feature port registers
     - 150
     - 253.3 / 267.7 / 271.3
     - 169.5 / 180.0 / 182.5
   * - staging SRAM clock pins
     - 4
     - 253.2 / 256.1 / 260.8
     - 168.2 / 174.7 / 183.2
   * - ``clk_reg`` registers
     - 270
     - 69.0 / 71.1 / 72.3
     - 41.5 / 43.1 / 44.0

The registers inside the partitions come after their partition's clock pin by the
partition's own insertion, which places them close to the top's registers. B0 keeps the
A0 clock tree and adds no cell on a clock net, so these figures hold for B0 as well.

Port budgets
------------

The constraints count the external delay of every port from the clock arrival at the
register nearest the mean of the top's registers on the port's clock. With the figures
above that is about 268 ps at SS and 174 ps at FF for ``clk_core``, and about 71 ps and
43 ps for ``clk_reg``. The chip must clock the registers on the far side of these ports
at that arrival, measured from the block's clock pin. Any offset from it comes out
of the external budget at that corner, which is why the insertion delay is part of the
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 42 10 16 16 16

   * - ports
     - dir
     - external (chip)
     - inside the block
     - clock
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``
     - in
     - 400 ps
     - 570 ps
     - ``clk_core``
   * - ``wgt_tdata``, ``wgt_tvalid``, ``wgt_tlast``, ``wgt_tdest``, ``feat_tready``
     - in
     - 500 ps
     - 470 ps
     - ``clk_core``
   * - ``feat_tdata``, ``feat_tvalid``, ``feat_tlast``, ``feat_tuser``, ``pix_tready``,
       ``wgt_tready``
     - out
     - 550 ps
     - 420 ps
     - ``clk_core``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 4,500 ps
     - 5,470 ps
     - ``clk_reg``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 4,500 ps
     - 5,470 ps
     - ``clk_reg``
   * - ``scan_in[4:0]``, ``scan_out[4:0]``, in ``shift``
     - in, out
     - 2,000 ps
     -
     - ``clk_core`` at 10 ns
   * - ``scan_in[5]``, ``scan_out[5]``
     - in, out
     - 2,000 ps
     -
     - ``clk_reg``

For an input the external figure covers the partner's clock to output and the wire to the
pin. For an output it covers the wire from the pin and the setup of the capturing
register. The 30 ps of setup uncertainty is taken inside the block. Inputs are timed
with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load. The minimum external
delays are 0 both ways. The block needs its inputs stable until the clock edge at the
reference arrival and keeps its outputs stable until that edge, so the chip's own paths
must cover the hold time of its capturing registers and any early offset of its partner
clocks. Every output of the block comes from a register.

``rst_core_n`` and ``rst_reg_n`` have no port budget. They reach only the clears of
their synchronizers, within a bound of 1,000 ps from the pin.

Resets
------

Each reset is asynchronous at its pin and is synchronized inside the block. The two
resets need no order between them. Either can be asserted alone or with the other, and
the effect of each alone is given in Interfaces and registers, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - reset
     - minimum length
     - after release
   * - ``rst_core_n``
     - 40 ns (4 periods of ``clk_reg``), both clocks running
     - ``pix_tready``, ``wgt_tready`` and ``feat_tvalid`` stay 0 until every stage
       reports that it has left reset, at most 16 ``clk_core`` cycles, and
       ``CORE_READY`` in ``STATUS`` then reads 1
   * - ``rst_reg_n``
     - 40 ns (4 periods of ``clk_reg``), both clocks running
     - the first register request is served in the first cycle after release

Both clocks must run for the whole minimum length, because it covers the two
synchronizer stages of each domain, the registered reset pipeline into the stages and the
synchronizers through which the other domain sees the reset. In scan mode the
synchronizers are not bypassed, so a reset asserts at once and releases after two clock
edges.

Programming sequence
--------------------

The register port serves one request at a time. The full rules, including requests that
meet, are in Interfaces and registers, sections Registers and Starting a run.

#. Release both resets and read ``STATUS`` until ``CORE_READY`` is 1.
#. Write ``STRIP``, ``LAYER0`` to ``LAYER3`` and ``QUANT0`` to ``QUANT3``.
#. Send one weight packet for each stage on the weight stream, with ``wgt_tdest``
   naming the stage, and wait until its last beat has been transferred.
   ``WEIGHTS_VALID`` shows which stages hold a complete packet.
#. Write ``CONTROL`` with ``START`` = 1. ``reg_ack`` returns only after the core domain
   has taken the start and locked all four weight stores, which can take longer than the
   usual 3 ``clk_reg`` cycles.
#. Send the pixel strips and take the feature strips. Pixel words can be sent before the
   start and are held until their strip starts.
#. Read ``STATUS``. ``BUSY`` falls at the end of the run, and ``DONE`` is then 1.
   ``CFG_ERROR`` shows a refused configuration, and a set ``STAGE_ERROR`` bit is
   cleared only by ``rst_core_n``.

Every weight packet that a run needs must be sent before any packet for the next run.
A packet for a locked stage at the head of the weight stream holds back the packets
behind it, so a start that waits for one of those is never acknowledged.

Revisions A0 and B0
-------------------

B0 is a hold and transition ECO on the routed A0 databases of both levels. The chip
floorplan, power connection and routing to the pins are the same for both revisions,
and a change from A0 to B0 needs new GDS, netlists, parasitics and timing views only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - A0
     - B0
   * - outline, pins and LEF abstract
     - as above
     - unchanged
   * - power grid and supply pins
     - as above
     - unchanged
   * - SRAMs, partition copies and their places
     - as above
     - unchanged
   * - clock tree
     - as above
     - unchanged
   * - flops
     - as above
     - unchanged, none added
   * - other cells and signal wires
     - A0 layout
     - cells added, resized or moved, and their nets rerouted
   * - hold uncertainty on ``clk_core`` and ``clk_reg``
     - 5 ps
     - 10 ps
   * - maximum transition, clock nets
     - 90 ps
     - 90 ps
   * - maximum transition, other nets
     - 120 ps
     - 90 ps
   * - setup uncertainty, port budgets, modes
     - as above
     - unchanged

Setup must still be met at SS after the ECO, at both levels.

Speed grade HS
--------------

HS is the block at 1.1 GHz (909 ps) at the same SS corner, as a drop-in for A0 in the
same chip floorplan (Design specification, section Speed grade HS). The outline, the LEF
abstract's pins, the signal pins, the supply pins and the chip's connection to the M7
straps are A0's, and the HS sign-off configuration of the top holds its outline, ports,
pins and pin order to A0's DEF. The pin tables above therefore hold for HS. Inside the
block, cells, clock trees and routing are HS's own, so HS needs its own GDS, netlist,
parasitics and timing views, built by ``make handoff`` into ``build/handoff/lfe_top_hs``
and ``build/handoff/lfe_stage_hs``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - A0
     - HS
   * - ``clk_core`` period in ``func``
     - 1.0 ns
     - 909 ps
   * - hold uncertainty on ``clk_core`` and ``clk_reg``
     - 5 ps
     - 10 ps
   * - maximum transition, clock and other nets
     - 90 ps and 120 ps
     - 90 ps on every net
   * - pixel inputs, external delay
     - 400 ps
     - 364 ps
   * - weight inputs and ``feat_tready``, external delay
     - 500 ps
     - 455 ps
   * - outputs of the three streams, external delay
     - 550 ps
     - 500 ps
   * - register port, each way
     - 4.5 ns
     - 4.5 ns
   * - crossings and reset paths, bound
     - 1.0 ns
     - 909 ps
   * - scan ports in ``func``, each way
     - 200 ps
     - 182 ps

The Liberty views of the HS top (SS, TT and FF) carry the HS layout's arcs at the block's
pins. They are written without the driving cell of the constraints, as in A0, and the
external delays above count from the mean clock arrival at the port registers.

The table gives the clock arrival from the block's clock pin in HS, measured as A0's with
``make lfe_top_hs-eco-timing`` on the HS top of the clock run as delivered, after its
closing ECO and the clock ECO that sizes its feed buffers.

.. list-table::
   :header-rows: 1
   :widths: 36 10 27 27

   * - sinks
     - count
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - ``clk_core`` pins of the four partitions
     - 4
     - 112.8 / 122.4 / 132.4
     - 72.6 / 82.3 / 91.2
   * - ``clk_core`` registers of the top
     - 2,981
     - 252.7 / 262.5 / 269.8
     - 161.1 / 171.7 / 189.3
   * - of which pixel port registers
     - 78
     - 263.5 / 265.3 / 269.7
     - 184.0 / 185.9 / 189.1
   * - of which weight port registers
     - 267
     - 259.4 / 263.5 / 265.2
     - 163.5 / 166.4 / 168.0
   * - of which feature port registers
     - 150
     - 255.7 / 262.1 / 266.3
     - 164.4 / 175.9 / 179.6
   * - staging SRAM clock pins
     - 4
     - 250.0 / 255.0 / 260.2
     - 164.0 / 177.7 / 191.7
   * - ``clk_reg`` registers
     - 270
     - 65.8 / 68.3 / 70.5
     - 38.1 / 41.3 / 43.7

Both tops aim the middle of their ``clk_core`` registers at the centre of the 230 to
320 ps window and their partition pins at that middle less the partition's mean
insertion, so HS's registers come within a few ps of A0's: 5.5 ps earlier in the mean
at SS. A partner of the block's stream ports that is clocked at A0's arrival sees that
difference as skew, which the HS port budgets leave to integration as in A0.

The workload's power rises with the clock, from 190.7 mW in A0 to 211.2 mW in HS for the
whole block (45.4 mW of it in each partition), at the typical corner. The static drop of
the partition falls from 0.91% to 0.33%, because HS keeps the partition's edge rows free
of cells that draw current, and the top's rises from 1.33% to 1.48%. Together they use
1.81% of the 3% requirement, which leaves 1.19% for the chip grid above the M7 pins.

Revision C0
-----------

C0 is the block at 1.0 GHz with clock gates in front of every SRAM and of the register
groups that load rarely (Design specification, section Revision C0). It is a drop-in for
A0 and B0: the outline, the LEF abstract's pins, the signal and supply pins and the
chip's connection to the M7 straps are A0's, and the C0 sign-off of both levels holds
outline, ports, pins and pin order to A0's DEF. The port budgets are A0's, with B0's
10 ps of hold uncertainty and 90 ps of transition on every net. C0 has its own GDS,
netlist, parasitics and timing views, built by ``make handoff`` into
``build/handoff/lfe_stage_c0`` and ``build/handoff/lfe_top_c0``.

No gate is visible at a port: every port behaves in each cycle as in A0, and the
released testbenches pass on C0. The gates follow these port conditions.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - port condition
     - registers and SRAMs clocked
   * - ``wgt_tvalid`` high, or a weight beat held in the skid buffer
     - the weight loader's skid buffer and write port, and the weight bus registers of
       the addressed stage in the cycle of each write
   * - a pixel accepted on ``pix_tvalid`` and ``pix_tready``, or pixel words queued
     - the pixel path registers, and each pixel staging SRAM in the cycles of its
       accesses
   * - features waiting for ``feat_tready``
     - the feature queue, and each feature staging SRAM in the cycles of its accesses
   * - a start taken from the register port
     - the configuration copy in ``clk_core`` and the stages' configuration registers
   * - none (all other cycles)
     - the top's data and credit links, configuration bus and window controller, which
       stay on the free clock

In shift mode every register gate is held open by ``scan_en``, while each SRAM gate
stays on its macro's chip enable. A tester that shifts the chains sees the SRAMs
accessed only where the shifting data selects them.

The Liberty views of the C0 top carry the C0 layout's arcs, written without the
constraints' driving cell as in A0. Every ``clk_core`` sink of the block, the partition
registers and the staging SRAMs included, is clocked between 235.6 and 317.9 ps from
the block's clock pin at SS, early to late with derates (A0: 231.4 to 304.6 ps), so a
partner of the stream ports that is clocked at A0's arrival sees up to 13.3 ps more skew,
which the port budgets leave to integration as in A0.

The workload's power at TT falls from 190.7 mW in A0 to 103.4 mW for the whole block,
each partition drawing 22.5 mW against A0's 41.0 mW (closing run at abdf092).
The SRAM views charge on every clock edge that they see, so the saving of the SRAM gates
is what the kit's views give; a production macro that draws less while deselected saves
less. The static drop is 0.21% in the partition and 0.73% at the top, within the share of the
3% requirement that A0 leaves to each level.

Spare cells
-----------

C0's base holds spare cell groups at both levels, so that a fix after tape-out can be
made in metal (Design specification, section Spare cells). Each group holds two
inverters, a NAND2, a NOR2, an AOI21, an OAI21, an AO22, a BUFx2 and a tie-low and a
tie-high cell, all RVT, named ``spare_gNNN_KIND``. The partition has 21 groups
(16.5 um2), within 15 um of every point of its rows, and the top 64 groups (50.4 um2),
within 20 um of every point of its rows and with at least three groups within 20 um of
each read-data register of the register port. The groups are fixed, out of scan and
dont_touch, with every input on the group's tie-low net and every output open, so they
draw only leakage.

A metal spin uses a spare by taking its inputs off the tie-low net, joining them to the
nets of the fix and its output to a new net, then routing only the nets whose pins
changed. A constant 1 comes from the group's tie-high net, ``spare_gNNN_hi``. A net of the base that
feeds a fix is best read through a spare buffer beside its driver, because that driver
was sized for its own loads. A fix that needs a register waits for a new base, since the
groups hold no flop.

Revision C1
-----------

C1 is C0's block with the read-only ``REVISION`` register at 0x0C of the register port,
which reads 0x00004301 (Interfaces and registers, section Registers). Its outline, pins,
clock tree, cells and places are those of C0's base, changed in metal only, and its
partitions are C0's partitions with C0's views. The hand-off views of C1's top are built
by ``make handoff`` into ``build/handoff/lfe_top_c1``. Software can tell C1 from earlier
revisions by this register alone, since every earlier revision reads 0 there.

Revision C2
-----------

C2 is C1's block with two metal-only changes: the partition's requantizer releases its
result set early, and ``REVISION`` reads 0x00004302. Its outline, pins, clock trees, cells
and places are those of C0's base. A layer whose requantizer is slower than its lanes
takes r + 7 cycles a pixel instead of C_out + 6, with r = max(C_out - 7, w) (Design
specification, section Cycles per pixel of a stage): a 1x1 layer of 16 to 16 channels
takes 16 cycles instead of 22, and a chain of such layers runs at 16. Layers bound by
their lanes, such as the 3x3 workload at 144 cycles, are unchanged, and so are the
interfaces and the register map apart from ``REVISION``.

.. list-table:: What each revision gives
   :header-rows: 1

   * - revision
     - ``REVISION``
     - cycles a pixel, requantizer-bound layer
   * - A0, B0, HS, C0
     - 0x00000000
     - C_out + 6
   * - C1
     - 0x00004301
     - C_out + 6
   * - C2
     - 0x00004302
     - r + 7

The partition of C2 has its own views, whose LEF has C0's pins and outline and whose
obstructions include the ECO's wires. ``make handoff`` builds C2's views of both levels
into ``build/handoff/lfe_stage_c2`` and ``build/handoff/lfe_top_c2``.

Estimates
---------

The SRAMs of both levels (``fakeram7_128x64`` and ``fakeram_256x128`` in the partition,
``fakeram_256x64`` at the top) have a typical timing and power view only. The same view
serves the SS and FF analyses, and the constraints give the SRAMs' arcs a further 10%
early and late on top of the 5% on-chip variation of all cells and nets. The sign-off
command requires that extra derate on every instance that has only a typical view. The
following figures rest on these views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - reason
   * - setup and hold slack of paths to and from an SRAM, at both levels, both
       corners and both revisions
     - SRAM clock to output, setup and hold are the typical view's, derated
   * - hold buffers added by B0 and their share of cell area
     - the SRAMs' hold requirement is the typical view's
   * - power and static IR drop of both levels
     - SRAM power comes from the typical view, with the macro powers of Design
       specification, section Power grid and IR drop, added in the sign-off of both
       levels

The boundary arcs of the partition's timing views start or end at registers, because
every functional partition port is registered. The clock figures above are clock tree
arrivals and use no SRAM timing arc.

Hand-off views
--------------

Each level is delivered in each revision (A0, B0, C0, C1's top, C2) and in grade HS as
these views: the routed database ``LEVEL.odb``, the GDS ``LEVEL.gds``, the LEF abstract
``LEVEL.lef``, Liberty views at SS, TT and FF (``LEVEL_slow.lib`` and so on), the netlist
``LEVEL.v``, SPEF at each extraction corner and the SDC of each mode (``LEVEL_func.sdc``,
``LEVEL_shift.sdc``), with ``LEVEL_REV.sha256`` listing the checksums of a complete set. The top's GDS holds the partitions' layout. The kit's SRAM macros have no
layout, so the GDS of both levels holds them as empty cells. The top's Liberty views time
the block as a whole. The partition's views serve an analysis of the top with its four
partition copies. The kit has one set of extraction rules, so the SPEF of the three
corners hold the same parasitics.

``make handoff`` builds each set into ``build/handoff/LEVEL_REV`` and writes a set again
only when its key changes.
