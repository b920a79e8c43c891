Design specification
====================

Dalibarda-LFE runs the first four convolution layers of a network depth first on
64-pixel-wide strips. Each layer runs in one of four identical stages, numbered 0 to 3
in data-flow order. Stage 0 reads pixels from the input staging memory and stage 3
writes the output staging memory. The engine is built in ASAP7 for 1.0 GHz at the SS
corner (0.63 V, 100 C) and is implemented in two levels. The stage partition
``lfe_stage`` is hardened once and placed four times. The top ``lfe_top`` holds the
window controller, the staging memories, the weight loader and the register port.

In this specification a word is 64 bits and a weight word is 128 bits. A pixel carries
up to 16 INT8 channels in P = ceil(Cin / 8) words. The ports, registers and stream
formats are specified in Interfaces and registers, and the buffet and credit rules in
Buffet and credit protocol.

Data flow
---------

Layers
~~~~~~

Each stage computes one layer with kernel k (1, 3 or 5), stride s (1 or 2), Cin input
channels and Cout output channels (1 to 16 each). Layers are unpadded across the strip,
because zero padding at a seam between strips would give wrong features. A 3x3 layer
therefore turns a 64-pixel row into 62 pixels, and the host supplies overlapping
strips. The widths and row counts of the stages follow from ``STRIP`` and the layer
registers as given in Interfaces and registers, section Geometry.

A layer is legal when k^2 x Cin is at most 256 (the weight store holds 256 weight words)
and Cout is at most 16. A 5x5 layer can therefore have at most 10 input channels. The
window controller refuses an illegal configuration with ``CFG_ERROR`` and does not start
the chain.

Stage datapath
~~~~~~~~~~~~~~

The line buffet holds the input rows of the stage's layer. ``window_seq`` reads each
buffet word once into a holding register and broadcasts one activation from it per
cycle to the multiply-accumulate lanes. Lane l computes output channel l, and each
cycle also reads one weight word, which holds the 16 weights of one (ky, kx, ci)
position. After k^2 x Cin cycles the accumulators hold one output pixel. The pixel is
copied into a result register, which frees the lanes for the next pixel. The
requantizer takes one channel per cycle from the result register, and ``out_pack``
forms the INT8 results into words for the down link. ``window_seq`` stalls before it
completes a pixel while the result register is still occupied. A slow requantizer or
a stalled down link then holds the lanes instead of losing a pixel.

Line buffet
~~~~~~~~~~~

The buffet is a circular store of 768 words in six single-port 128x64 SRAMs. Each bank
holds 128 consecutive addresses, as many words as one strip row of 64 pixels of 16
channels, and the address wraps from 767 to 0. Fill, read and shrink are checked
against the head and tail pointers in the cycle in which they are requested. A read or
shrink beyond the occupancy stalls ``window_seq`` until the producer has filled enough
words. Only a request that could never be served sets the stage's sticky error bit.

A buffet word holds up to 8 channels and is read once, and it serves one cycle for each
channel that it holds. With Cin of 8 or 16 a bank is read at most once in 8 cycles. With
other channel counts a word can serve fewer cycles, down to one (Cin of 1 or 9), and a
bank can then be read in consecutive cycles. Fills therefore pass through a two-word
write buffer that writes in a cycle in which its bank is not read. When the buffer is
full, the write takes the bank and the read waits one cycle. ``window_seq`` prefetches
the next word into its holding register, and a read that waits one cycle stalls the
lanes only when the word before it serves a single cycle. A read of a word still in the
buffer is served from it, and the buffer counts as filled for the occupancy.

Credits
~~~~~~~

A shrink returns its words as a count of credits to the stage's producer, which is
stage i-1 or, for stage 0, ``pixel_in``. A producer sends a word only while its credit
counter is above zero. The count is carried on ``up_credit[9:0]`` and ``dn_credit[9:0]``
because one shrink can release a whole row (128 words for a 64-pixel, 16-channel strip).
``window_seq`` splits a longer release, such as a stride-2 row change, into shrinks of at
most one row, as Buffet and credit protocol describes, so ``up_credit[9:8]`` are always 0
and are kept for a wider strip. The loop from a shrink to the producer's fill
decision is registered at each boundary.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - register
   * - 1
     - shrink register in the consumer, which drives ``up_credit``
   * - 2
     - link register in the top (in the elbow for the link from stage 2 to stage 1)
   * - 3
     - ``dn_credit`` input register in the producer
   * - 4
     - credit counter, which adds the whole count in one cycle and is read by the fill
       decision in the same cycle

The loop takes 4 cycles for any shrink, which is the specification's limit.
Data moves forward through the same three registers. A word sent in cycle t enters
the consumer's write buffer in cycle t+3.

Strips
~~~~~~

A strip starts all four stages in the same cycle, and the credit counters are then
loaded with their consumers' capacities. The next strip starts only when all stages
report done, which includes an empty buffet and all credits of the down link
returned, and the output staging memory is empty. Reloading the counters while a
consumer still held words of the previous strip would overfill it.

The configuration, start and weight buses of all four stages pass the same number of
registers in the top. The stages therefore take a start in the same cycle, and a weight
write issued before a start reaches its stage before the start does. Because
``sts_done`` is held until the next start and returns through registers, the window
controller ignores stage status for a guard interval after each strip start that is
longer than the round trip from its start to the returned status.

Weights
~~~~~~~

A stage accepts weights only while no run holds it, because its weight store is
single-port and the lanes read it in each cycle. The top keeps a weight lock for each
stage. A start is acknowledged only after all four locks are set, and the locks are
held until the run's last strip ends. The order of a start and a weight packet that
meet is given in Interfaces and registers, section Starting a run.

Throughput
----------

Cycles per pixel of a stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage i needs c_i cycles for one output pixel, the longest of its lane, requantizer and
link times:

.. math::

   c_i = \max\left(k_i^2 \cdot C_{in,i} \cdot \lceil C_{out,i} / \mathrm{LANES} \rceil,\;
   C_{out,i} + 6,\; \lceil C_{out,i} / 8 \rceil\right)

The requantizer time counts its C_out channel issues and the six cycles from the release
of its result set to the arrival of the next one: the term register after ``window_seq``,
three lane stages, the completion flag and the load (design review R20). With LANES =
16, a 3x3 layer of 16 to 16 channels takes 144 cycles per pixel, and the requantizer (22
cycles) and the link (2 cycles) are hidden behind the lanes. A 1x1 layer of 1 to 16
channels is requantizer-bound at 22 cycles.

A lane-bound layer of one input channel takes one cycle a pixel more than its lanes,
k^2 + 1, because every word is broadcast in a single cycle and the shrink after the
pixel's last word issues no read. A 3x3 layer takes 10 cycles and a 5x5 layer 26. A
layer of 9 input channels, whose second word also serves a single cycle, runs at its
lane time (81 cycles for 3x3 and up to 16 output channels) while no fill competes for the
buffet's banks.

Revision C2 releases the result set earlier, at channel r = max(C_out - 7, w), where w
is the set's last word start (8 for C_out above 8, else 0). The next set then arrives
six cycles after the release, no sooner than the cycle of the last channel's issue, and
the requantizer term becomes r + 7:

.. math::

   c_i = \max\left(k_i^2 \cdot C_{in,i} \cdot \lceil C_{out,i} / \mathrm{LANES} \rceil,\;
   r_i + 7,\; \lceil C_{out,i} / 8 \rceil\right)

.. list-table:: Requantizer term per pixel
   :header-rows: 1

   * - C_out
     - 1 to 7
     - 8
     - 9 to 15
     - 16
   * - A0 to C1 (C_out + 6)
     - 7 to 13
     - 14
     - 15 to 21
     - 22
   * - C2 (r + 7)
     - 7
     - 8
     - 15
     - 16

A 1x1 layer of 16 to 16 channels takes 16 cycles a pixel in C2, the time of its lanes,
and the 3x3 layer of 16 to 16 channels stays at 144.

Row period
~~~~~~~~~~

A stage makes its rows at the rate at which rows enter the chain, divided by the
product of the strides up to and including its layer. The chain runs at the rate of
its slowest stage, so the steady-state period of a feature row at the output is

.. math::

   T_{row} = \max_{i=0..3}\left(W_{i+1} \cdot c_i \cdot \prod_{j=i+1}^{3} s_j\right)

where W_(i+1) is the output width of stage i. The figure that the testbench reports
as ``FIGURE cycles_per_pixel N`` is the measured T_row divided by the output width of
stage 0 and by the strides of stages 1 to 3:

.. math::

   \mathrm{cycles\_per\_pixel} = \frac{T_{row}}{W_1 \cdot s_1 \cdot s_2 \cdot s_3}

It equals c_0 whenever stage 0 is the slowest stage. The goal is 144 at 16 lanes for
the sustained workload of four 3x3 layers of 16 to 16 channels on 64-pixel strips.

.. list-table:: Sustained workload
   :header-rows: 1
   :widths: 12 16 16 16 20

   * - stage
     - input width
     - output width
     - c_i
     - cycles per row
   * - 0
     - 64
     - 62
     - 144
     - 8,928
   * - 1
     - 62
     - 60
     - 144
     - 8,640
   * - 2
     - 60
     - 58
     - 144
     - 8,352
   * - 3
     - 58
     - 56
     - 144
     - 8,064

Stage 0 sets T_row = 8,928 cycles, and 8,928 / 62 = 144.

While ``pix_tvalid`` and ``feat_tready`` keep up, T_row is exact for the sustained
workload and for chains of 1x1 layers. For other layers it is a lower bound, because a
short run-ahead costs cycles at row changes (a 5x5 layer of 9 or 10 channels, narrow
rows), a layer of one input channel takes k^2 + 1 cycles a pixel, and a layer of 9 input
channels loses a lane cycle whenever a full write buffer takes the bank of the read that
follows its single-cycle word. The drain between strips is not part of the figure.

Lanes
~~~~~

LANES is a parameter of the stage RTL with a range of 12 to 16 and is never overridden
at instantiation. It is set once, after the trial synthesis, to the value whose cell
count comes nearest 24,000 cells per partition, and 16 is expected. Because each lane
owns one output channel, 12 to 15 lanes would make a 16-channel layer take two passes
(288 cycles). A value below 16 therefore requires the lanes to be shared across the 16
accumulators in turn, which gives ceil(k^2 x Cin x Cout / LANES) lane cycles (192 at 12
lanes), and the goal is then revised to match.

Stage partition
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``stage_link``
     - input and output registers of the up and down links, credit counter of the down
       link
   * - ``buffet_ctrl``
     - head, tail and occupancy, the one-cycle fill, read and shrink checks, write
       buffer, shrink register
   * - ``line_buffet``
     - six ``sram_128x64`` wrappers with their address and data steering
   * - ``window_seq``
     - window and channel loops, buffet read offsets, weight addresses, shrink requests
   * - ``weight_store``
     - ``sram_256x128`` wrapper, write port from the top, one read per cycle
   * - ``mac_array``
     - LANES ``mac_lane`` instances with the activation broadcast
   * - ``mac_lane``
     - INT8 by INT8 multiplier and 32-bit accumulator, pipelined as register, multiply,
       accumulate
   * - ``requant``
     - result register, scale by a 16-bit multiplier, round half away from zero,
       arithmetic shift, zero point, saturation to INT8
   * - ``out_pack``
     - packs requantized channels into words for the down link
   * - ``stage_cfg``
     - captures the layer configuration at start and holds status

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_128x64``, ``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_cell`` and
``reset_sync``. The macros are ``fakeram7_128x64``, ``fakeram_256x128`` and
``fakeram_256x64`` of the ASAP7 platform. Any figure that depends on them is an
estimate, because they have a typical timing view only. The project provides the
simulation model of ``fakeram7_128x64``, which the kit lacks.

The functional inputs of the partition are registered at their pins and the functional
outputs come from registers. Each side of a partition boundary is therefore timed flop
to pin. The clock, ``scan_en``, ``scan_mode`` and the scan ports are not registered,
because a registered scan enable would lag the chains by a cycle and stop the case
analysis that sets the modes.

The accumulators and the requantizer are gated off through ``clock_gate`` while the
stage is idle. The gate's enable is ORed with the reset of its domain, so that the
gated flops see their synchronous reset, and its SE pin is driven by ``scan_en``, so
that an idle stage still shifts. Valid bits and state machines stay on the ungated
clock.

The multiplier of each lane has a separate pipeline stage, with the product
registered before the accumulator, because an 8x8 multiplier mapped with the stock adder
cells missed 800 ps after placement on this kit. The requantizer's 32 by 16 multiply is
pipelined over at least two stages. The buffet checks compare 10-bit pointers and
select a bank in one cycle and do nothing more.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``reg_port``
     - request and acknowledge register port and register file in the ``clk_reg`` domain
   * - ``cfg_cdc``
     - passes the configuration and the start into ``clk_core`` by a four-phase
       handshake through ``sync_cell``, and returns status
   * - ``window_ctrl``
     - checks and sizes each layer, programs the stages, sequences strips, collects
       status
   * - ``weight_loader``
     - 128-bit weight stream into the weight store of the stage named by ``wgt_tdest``,
       with the weight locks and a two-entry skid buffer
   * - ``pixel_in``
     - pixel stream into two ``sram_256x64`` input staging memories, then the producer
       of stage 0
   * - ``feature_out``
     - stage 3 output into two ``sram_256x64`` output staging memories, then the feature
       stream
   * - ``stage_links``
     - link registers between the stages and one register stage on the weight,
       configuration and start buses of each stage

All outputs of the top come from registers. A ready that depended on ``wgt_tdest``
in the same cycle would leave 1,000 - 500 - 550 - 30 = -80 ps for its path, so
``wgt_tready`` is registered and the loader has a two-entry skid buffer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - clock
     - source port
     - ``func``
     - ``shift``
     - relation
   * - ``clk_core``
     - ``clk_core``
     - 1.0 ns
     - 10.0 ns
     -
   * - ``clk_reg``
     - ``clk_reg``
     - 10.0 ns
     - 10.0 ns
     - asynchronous to ``clk_core``

The two modes are set by case analysis on ``scan_en`` and ``scan_mode``, which are 0 in
``func`` and 1 in ``shift``. In ``shift`` both clocks run at 100 MHz. Each clock domain
has separate scan chains, and no chain changes clock. Each partition has four chains,
and the top has one chain for its ``clk_core`` registers and one for its ``clk_reg``
registers. The chains are stitched after placement.

Each crossing between the domains is bounded by set_max_delay of at most 1.0 ns with
its hold check removed. The crossings are the configuration and start handshake of
``cfg_cdc`` and the status bits, which each pass a separate synchronizer into
``clk_reg``. The asynchronous paths from each reset synchronizer output to the port
outputs that it forces low are held to the same 1.0 ns. A path delay to those ports
would take their output budgets off the bound, so they are timed by an own check
through the synchronizers' clear arcs and not by the constraints. No clock groups and no
blanket false paths are used, and each exception carries its reason beside it in the
constraints.

``rst_core_n`` and ``rst_reg_n`` are asynchronous active-low inputs. Each is
synchronized in the top by ``reset_sync``, which asserts at once and releases after two
synchronizer stages. The synchronizers have no scan bypass. A tester's reset still
asserts at once through the clear of the synchronizer flops and releases after two clock
edges, and the raw pin reaches only the synchronizer flops in every mode, so no path runs
from a reset pin to an output in shift mode. Below the
synchronizers all flops have a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The core reset reaches each partition through its registered
``rst_core_n`` port and is pipelined inside it.

While a domain is in reset, no port of that domain accepts a transfer. ``pix_tready``,
``wgt_tready``, ``feat_tvalid`` and ``reg_ack`` are registered, and they are also forced
low by their domain's synchronizer output, which asserts at once. After release the top
opens its ports only when all stages report through ``sts_ready`` that they have left
reset, so no accepted beat can be cleared by a stage that is still in reset. What a
reset of one domain alone does to the other, and the minimum length of each reset, are
given in Interfaces and registers, section Resets.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition core is sized for 52% utilization, counting cells, taps and macros over
the core area:

.. math::

   A_{core} = \frac{A_{cells} + A_{taps} + A_{macros}}{0.52}

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size
     - area (um2)
   * - six ``fakeram7_128x64``
     - 16.72 x 21.6 um
     - 2,166.9
   * - one ``fakeram_256x128``
     - 16.72 x 84.0 um
     - 1,404.5
   * - macros
     -
     - 3,571.4
   * - cells, first estimate
     - 24,000 x 0.108 um2
     - 2,600
   * - taps, first estimate
     - about 2,700 x 0.029 um2
     - 80
   * - core at 52%
     -
     - 12,020

The cell and tap areas above are the first estimate, which gave a square core of
about 110 um. The trial synthesis replaced it: 2,099.6 um2 of cells (14,665 cells), and
scan flops, taps and buffers added about 609 um2 at placement, so the core needs
(2,709 + 3,571.4) / 0.52 = 12,078 um2. The height is set by the buffet column. Six banks
stacked take 6 x 21.6 = 129.6 um, and a strip of 12.15 um above them keeps the
north-west corner free for the up-link pins, so the core is 141.75 um tall (525 rows of
0.27 um). The width follows from the area, 85.374 um (1,581 sites of 0.054 um), and the
die is 0.54 um wider on each side so that no rail end becomes a supply pin at the edge.
The partition outline is therefore 86.454 x 141.75 um, referred to below as W x H, and
the routed partition measures 51.9% utilization (Stage route 03).

Macros sit flush with the core edge so that no short row lacks taps. The six buffet
SRAMs stand in one column against the west edge, mirrored (MY) so that their pins face
east into a channel of 10 um of their own. The weight SRAM stands at the north-east
corner (R0) with its pin edge facing west to the lane array, because the lanes read 128
bits from it in each cycle, across a channel of its own. No channel is shared by two pin
edges. The lanes, the requantizer and ``out_pack`` fill the 50 um between the channels,
with the requantizer and packer toward the down-link pins.

Pin channels
~~~~~~~~~~~~

The macros' pins are on M4 along one vertical edge. A ``fakeram7_128x64`` has 138
signal pins over its 21.6 um edge (64 write data, 64 read data, 7 address, chip enable,
write enable and clock). Leaving the edge, each turns onto a vertical track, and 138 M5
tracks at 0.048 um take 6.6 um. The banks of the column share their write data, and
the wires of the far banks pass the near ones along the channel on M3 and M5 (0.036 um
and 0.048 um pitch). With a pair of M5 supply straps in it, the 10 um channel routed with
no violation and a tightest global-route cell of 90% at its mouth (Stage route 03).

Partition pins
~~~~~~~~~~~~~~

The partition has 383 pins. In the partition's frame the up-link pins lie near the
north-west corner, the down-link pins near the south-east corner, and the weight,
configuration, start and status pins near the south-west corner. The exact pin order is
derived in the floorplan script from the top-level positions of the four copies.

Top outline
~~~~~~~~~~~

The top is an L around the camera ISP, which fills the upper-right notch and feeds
pixels across the notch's inner edge. Features and weights use the bottom edge toward
the NPU, and the register port, clocks, resets and scan use the left edge. The stages
follow the L from the notch. Stage 0 lies at the top of the left arm with stage 1 below
it, the elbow (the lower-left square) holds the control units, and stages 2 and 3 lie
along the bottom arm. Stages 1 and 2 face each other across the elbow.

Partitions are kept m = 5 um from the die edge, including the notch edges, and are
separated by channels of c = 10 um, within the specification's 12 um. No copy is
turned, so both arms hold the partition upright and the sizes follow from W and H. The
outline was first estimated as about 422 by 405 um from a square partition of 110 um.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - dimension
     - rule
     - layout (um)
   * - left arm width
     - W + 2m
     - 96.498
   * - bottom arm height
     - H + 2m, rounded to rows
     - 152.01
   * - input band
     - 42 um SRAMs with their halo and m
     - 62.08
   * - left side
     - bottom arm + c + 2 H + c + input band
     - 517.59
   * - bottom side
     - elbow + 2 W + c + output band
     - 334.422

The die is the L with corners (0, 0), (0, 517.59), (96.498, 517.59), (96.498, 152.01),
(334.422, 152.01) and (334.422, 0) um, 86,113 um2, in a bounding box of 334.422 x
517.59 um.

The input band holds the two input staging SRAMs side by side under the top edge and
``pixel_in``, with the pixel pins on its notch side. The ``fakeram_256x64`` is 42 um
tall and cannot be turned, which sets the band. The output band holds the two output
staging SRAMs in one column against the east edge with their pins facing west, and
``feature_out``, with the feature pins on the bottom edge below it. The elbow holds
``reg_port``, ``cfg_cdc``, ``window_ctrl``, ``weight_loader``, the reset synchronizers
and the clock entry, next to the register pins on the left edge and the weight pins on
the bottom edge.

Stage placement
~~~~~~~~~~~~~~~

The four copies share one LEF. Because the macros' pins are on M4 at a vertical edge,
copies are placed only as R0, MX, MY or R180, never turned by 90 degrees.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 18 18 20

   * - stage
     - orientation
     - lower-left corner (um)
     - up link
     - down link
     - weights and configuration
   * - 0
     - MY
     - (5.01, 313.76)
     - north-east
     - south-west
     - south-east
   * - 1
     - R0
     - (5.04, 162.01)
     - north-west
     - south-east
     - south-west
   * - 2
     - R0
     - (106.51, 5)
     - north-west
     - south-east
     - south-west
   * - 3
     - MX
     - (202.99, 5)
     - south-west
     - north-east
     - north-west

The up link of stage 0 faces the input band next to the pixel pins. The links between
stages cross one channel at aligned corners, except the link from stage 1 to stage 2,
which runs past the inner corner of the L (the links measure 10 to 44 um, Top
placement). The
down link of stage 3 faces the output band. The weight and configuration pins of stages
1 and 2 face the elbow, and those of stages 0 and 3 lie far from it along the arms, so
their buses are the longest in the top and are pipelined.

The partitions route up to M5 and the top up to M7. The top routes over the partitions
on M6 and M7.

Power grid and IR drop
----------------------

The partition grid has M1 and M2 rails and M5 straps, and its supply pins are the M5
straps. The top adds M6 and M7 straps over the whole L, connects to the partitions' M5
pins from M6, and its supply pins are its M7 straps. Macros are connected from the grid
above their M4 supply pins.

The static IR-drop limit of 3% per rail is shared between the levels, because their
drops add.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - level
     - share
     - measured
   * - ``lfe_stage``
     - 1.0%
     - from the partition's M5 supply pins to its cells and macros
   * - ``lfe_top``
     - 2.0%
     - from the top's M7 supply pins to its cells, macros and the partitions' pins

The drop is computed at the workload's power. The power of each SRAM in that analysis
is what its Liberty view gives (about 2.8 mW for each partition SRAM, clock energy on the
free-running clock) plus the figure below. The SRAM power is therefore counted from both
sources, and the IR figures are conservative.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18

   * - macro
     - power each
     - per partition
     - top
   * - ``fakeram7_128x64``
     - 1.5 mW
     - 9.0 mW
     -
   * - ``fakeram_256x128``
     - 3.5 mW
     - 3.5 mW
     -
   * - ``fakeram_256x64``
     - 2.5 mW
     -
     - 10.0 mW

Budgets
-------

Timing
~~~~~~

At 1.0 GHz a path has 1,000 ps less 30 ps of setup uncertainty. Hold uncertainty is 5
ps. Cells and nets get 5% derates early and late, and the SRAMs a further 10% on their
typical-only views. The SRAMs' clock to output of 218 ps is about 250 ps with derates,
so the longest stage paths are expected in the lane multipliers and the requantizer.
Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty,
must be within about 5% of the period by the end of the trial netlist, and long paths
are fixed in the RTL until it is. Maximum transition is 90 ps on clock nets and 120 ps
on other nets.

Port budgets
~~~~~~~~~~~~

The sign-off check counts the external delays from the mean clock arrival at the top's
port registers, which assumes that chip integration aligns the ISP's and NPU's clocks
with that arrival. The constraints take as reference the register whose arrival lies
nearest the mean of all the clock's registers, which the balanced tree puts within a few
ps of the port registers' mean. What remains of the period is the budget for the path
inside the top.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - external delay
     - inside budget
     - derivation
   * - ``pix_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - 400 ps in
     - 570 ps
     - 1,000 - 400 - 30
   * - ``wgt_tdata``, ``tvalid``, ``tlast``, ``tdest``, ``feat_tready``
     - 500 ps in
     - 470 ps
     - 1,000 - 500 - 30
   * - ``feat_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``pix_tready``, ``wgt_tready``
     - 550 ps out
     - 420 ps
     - 1,000 - 550 - 30
   * - ``reg_*``
     - 4.5 ns each way
     - 5,470 ps
     - 10,000 - 4,500 - 30

Minimum input and output delays are 0, and hold is checked against a zero external
delay. Scan ports are timed in ``shift`` only.

Clock insertion
~~~~~~~~~~~~~~~

Every port budget is counted from the mean clock arrival of the registers (section Port
budgets), in the constraints of both levels as in sign-off. Integration clocks its partner
registers at the insertion delay stated in the integration notes, so the insertion takes
nothing from a budget. An earlier version of this section counted the outputs from the
``clk_core`` port and derived 270 ps of insertion from the 420 ps left of a feature
output's budget. The constraints never counted them so, and the measured output path
alone (clock to output, slew buffer, inverter and port buffer) takes 230 ps at SS, which
that count would not have met with any tree.

What the insertion must do is keep both sides of every boundary together. The partition is
hardened first, and its registers come 142 to 170 ps after its clock pin at SS (the clock
tree path of its timing view, at the middle of the view's slew axis). The top's clock
reaches the four partition pins first and its own registers later, by about that much, so
that the registers on both sides of each link are clocked together. If the top balanced
only to the partitions' clock pins, the partition registers would lag the top's link
registers by the partition's insertion (about 75 ps at FF). Each of the 4 x 292 partition
inputs would then need about 70 ps of hold delay in the top, about seven BUFx2 cells or
600 um2, which is 40% of the top's estimated cell area against the 8% limit for hold
buffers.

The farthest partition pins lie about 260 um of route from the ``clk_core`` port, at the
ends of the arms. Each pin is fed by a chain of buffers of its own from the port, laid
along the free rows, and the farthest chains reach their pins at about 125 ps at SS. The
tree builder builds the top's register tree without the partition pins, and the tree is
then padded at its root until the middle of its registers lies at the window's centre.
Every ``clk_core`` register of both levels is therefore aimed at 125 + 150 = 275 ps, and
the chains are padded at their heads so that each pin lies at the registers' middle less
the partition's mean insertion. Each staging SRAM is clocked with the registers around it,
through a buffer of its own fed from a tree net three levels above the registers, beside
the SRAM or, where that net's driver lies more than 120 um away (the pixel SRAMs at the
end of the upper arm), halfway to it. In HS a clock ECO after the top's closing ECO sizes
the feed buffers and pads either way while a sink or a pin lies outside its window, as at
C0's top. The window allows 30 ps of the tree's own spread and 5% on-chip variation on
each side.

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - sinks
     - measured from
     - target at SS
     - window
   * - partition registers and SRAM clock pins
     - partition ``clk_core`` pin
     - 150 ps
     - +/-30 ps
   * - partition ``clk_core`` pins of the four copies
     - top ``clk_core`` port
     - 125 ps
     - +/-15 ps
   * - every ``clk_core`` register and SRAM clock pin of both levels
     - top ``clk_core`` port
     - 275 ps
     - 230 to 320 ps, early to late with derates
   * - top port registers of ``pix_``, ``wgt_`` and ``feat_``
     - top ``clk_core`` port
     - 275 ps
     - +/-30 ps of their mean
   * - ``clk_reg`` registers
     - top ``clk_reg`` port
     - none
     - +/-30 ps at the port registers

The ``clk_reg`` tree has no insertion target, because its port budgets leave more than
5 ns. At the fast corner the same tree gives about two thirds of each figure. The
measured figures are in the run records and the integration notes.

Partition pin delays
~~~~~~~~~~~~~~~~~~~~

The partition's constraints count the delays at its pins from the mean clock arrival at
its port registers, as the top's constraints do.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - pins
     - max at SS
     - min at SS
     - max at FF
     - min at FF
   * - functional inputs (links, ``dn_credit``, weights, ``cfg_*``, ``ctl_start``,
       ``rst_core_n``)
     - 600 ps
     - 0
     - 600 ps
     - 0
   * - functional outputs (``up_credit``, down link, ``sts_*``)
     - 600 ps
     - 0
     - 600 ps
     - 0

The outside 600 ps pays for the top's link register, its wire across a channel or around
the inner corner, and the +/-30 ps window. The 370 ps left inside pays for the clock to
output and the buffer to the pin, or for the input buffer and setup. The same values are
used at both corners. The minimum delays credit nothing of the top's clock to output, so
the partition repairs hold at its inputs for its window. Hold at the outputs is checked
in the top, with the partition's timing views.

Hold buffers
~~~~~~~~~~~~

After the B0 ECO, with 10 ps of hold uncertainty at FF, hold buffers must stay under 8%
of each level's cell area. The SRAMs require 50 ps of hold on all inputs at all
corners. With their clock pins balanced to the flops that drive them, each SRAM input
needs about 25 ps of delay at FF, and each boundary input within its +/-30 ps window
about 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - level and inputs
     - count
     - with BUFx2 only
     - with hold cells
     - limit (8%)
   * - ``lfe_stage`` SRAM inputs
     - 576
     - 126 um2
     - 50 um2
     -
   * - ``lfe_stage`` boundary inputs
     - 292
     - 43 um2
     - 26 um2
     -
   * - ``lfe_stage`` total
     -
     - 169 um2 (6.5%)
     - 76 um2 (2.9%)
     - 208 um2
   * - ``lfe_top`` SRAM inputs
     - 296
     - 65 um2
     - 26 um2
     -
   * - ``lfe_top`` port and link inputs
     - 562
     - 82 um2
     - 49 um2
     -
   * - ``lfe_top`` total
     -
     - 147 um2 (9.7%)
     - 75 um2 (5.0%)
     - 121 um2

BUFx2 gives about 11 ps at FF for 0.073 um2 and takes three per SRAM input and two per
boundary input. HB3xp67 gives about 28 ps for 0.087 um2 and takes one. Hold repair
therefore may use the HB hold cells, which the platform's default list of unused cells
excludes. The percentages are of the first cell area estimates (2,600 um2 per partition
and 1,510 um2 at the top), and the counts rest on the SRAMs' typical-only views.

Area and cells
~~~~~~~~~~~~~~

The requirements estimate 24,000 cells per partition, 14,000 at the top and about
110,000 placed in all. With LANES at 16, its largest legal value, synthesis gives about
15,000 and 10,000, so the planned size of each level is set at RTL freeze to twice its
first synthesis: 30,000 cells for ``lfe_stage`` and 21,000 for ``lfe_top``. Nothing is
padded to reach an estimate, and nothing is cut to meet the plan. The placed counts
include taps, clock tree, repair and hold cells, and are given by the run records.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 12 16 18

   * - level
     - requirements' estimate
     - planned size
     - macros
     - utilization
     - SLVT
   * - ``lfe_stage``
     - 24,000
     - 30,000
     - 7
     - 52%
     - at most 28%
   * - ``lfe_top``
     - 14,000
     - 21,000
     - 4
     - about 12%
     - at most 28%
   * - placed in all
     - about 110,000
     - 141,000
     - 32
     -
     -

The top's utilization is counted over the L less the four partitions (about 36,400 um2),
which its cells and the four staging SRAMs (2,809 um2) fill only thinly. The SLVT share
is spent on the lane multipliers and the requantizer first.

Levels and sign-off names
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 14 22 18

   * - level
     - module
     - instances
     - sign-off name
     - clocks
     - top routing layer
   * - partition
     - ``lfe_stage``
     - ``u_stage0`` to ``u_stage3``
     - ``lfe_stage``
     - ``clk_core``
     - M5
   * - top
     - ``lfe_top``
     - one
     - ``lfe_top``
     - ``clk_core``, ``clk_reg``
     - M7

The top's testbench tests the stages where they stand. Flat timing across the
hierarchy, utilization, channel widths, insertion delay, the hold buffer share and the
SLVT share are measured by the project's scripts, because the sign-off command
judges one level at a time.

Revision B0
-----------

B0 is an ECO on the signed-off A0 databases of both levels. It raises the hold
uncertainty to 10 ps and lowers the maximum transition to 90 ps on all nets. The clock
tree, macros, pins and outline stay frozen and no flop is added. Cells may be added,
resized or moved as long as setup still holds at SS. A0 keeps the whitespace that 52%
utilization gives near its hold-critical endpoints, so that B0 can add hold buffers
without moving frozen objects. The A0 RTL and scripts stay unchanged, and the build
still reproduces the A0 databases, and B0 has a separate sign-off configuration at each
level with the same limits, a table of frozen objects and the B0 targets.

Speed grade HS
--------------

HS runs both levels at 1.1 GHz (909 ps) at the same SS corner, with A0's RTL and
function, as a drop-in for A0 in the same chip floorplan. The top keeps A0's outline,
port list, and signal and supply pins, so the pin tables of the integration notes hold
for HS. The partition keeps its outline, port list and pin order on each edge, and the
block keeps its 32 SRAMs and A0's channels. Inside the outlines the grade has its own
partition netlist, synthesized from the same RTL against the HS constraints, and its own
grid details, clock trees, placement and threshold mix. The top keeps A0's netlist,
because its paths met 909 ps in A0's layout with 40 ps to spare. HS has its own sign-off
configuration at each level and is built with B0's margins from its first placement:
10 ps of hold uncertainty at FF on both clocks and 90 ps of maximum transition on every
net. It needs no ECO revision of its own.

A stage delivers its pixels in the same cycles as in A0, 144 cycles a pixel for 3x3
layers of 16 channels, so HS delivers 10% more pixels a second.

Timing
~~~~~~

A path has 909 ps less 30 ps of setup uncertainty, 879 ps. Derates and the SRAMs' extra
10% are A0's. The SRAMs' clock to output of about 250 ps with derates now takes 29% of
a cycle, and in A0's layout timed with the HS constraints the lane multipliers, the
lane accumulators and the requantizer's multiply from the scale register missed by up
to 59 ps. Synthesis against 909 ps and the layout's repair close them without an RTL
change.

Port budgets keep their share of the period. Each external delay is rounded up to the
ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - external delay
     - inside budget
     - derivation
   * - ``pix_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - 364 ps in (40%)
     - 515 ps
     - 909 - 364 - 30
   * - ``wgt_tdata``, ``tvalid``, ``tlast``, ``tdest``, ``feat_tready``
     - 455 ps in (50%)
     - 424 ps
     - 909 - 455 - 30
   * - ``feat_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``pix_tready``, ``wgt_tready``
     - 500 ps out (55%)
     - 379 ps
     - 909 - 500 - 30
   * - ``reg_*``
     - 4.5 ns each way
     - 5,470 ps
     - 10,000 - 4,500 - 30

Each crossing between the clock domains, and each path from a reset pin to its
synchronizer, is bounded to 909 ps, one ``clk_core`` period. The scan ports get a fifth
of their clock's period each way, as in A0: 182 ps in ``func``, where the chains carry
no data, and 2,000 ps in ``shift``.

Partition pin delays
~~~~~~~~~~~~~~~~~~~~

The partition's side of a link keeps A0's 370 ps, because the clock to output at SS
and the buffer to the pin, or the input buffer and setup, do not shrink with the period.
The top's side gets what is left, 909 - 30 - 370 = 509 ps, as the maximum delay of every
functional and scan pin at both corners. Minimum delays stay at 0. The 509 ps pays for
the top's link register, its wire across a channel, and the skew between the registers
on both sides. The link from stage 1 to stage 2 and the credits back run around the
elbow, the longest wires between two link registers. In A0's layout timed with the HS
constraints no elbow path came within 100 ps of failing, so the elbow link needs no
budget of its own.

Clock insertion
~~~~~~~~~~~~~~~

The insertion windows keep A0's values, because they follow from the depth of the trees
and the balance between the levels and not from the period, and because a drop-in must
be clocked where A0 is. Every ``clk_core`` register and SRAM clock pin of both levels
lies between 230 and 320 ps from the top's ``clk_core`` port at SS, early to late with
derates. The partition's registers and SRAM clock pins lie between 120 and 180 ps from
its own ``clk_core`` pin.

The window of the partition pins follows from those two. A partition register is
clocked at its pin's arrival plus the partition's own insertion, so every partition
register falls inside the common window when the pins lie between 230 ps less the
partition's earliest insertion and 320 ps less its latest. A0's table gave the pins
110 to 140 ps, which is that bound for a partition that spans its whole 120 to 180 ps
window. A0's partition spans 136.1 to 179.6 ps, so its pins may lie between 93.9 and
140.4 ps, and the measured 105.0 to 137.4 ps meet that. For HS the bound is computed in
the same way from the HS partition's measured insertion, and the top's own check holds
the four pins to it. HS's partition is brought into its window by a clock ECO after
routing (section Revision C0, Clock trees and windows) that may also take a tree buffer
one or two sizes larger, since only faster branches pull in its latest registers; a
larger cell is placed again with every other cell locked, fillers out, and its nets are
routed again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - sinks
     - measured from
     - window at SS, early to late
   * - partition registers and SRAM clock pins
     - partition ``clk_core`` pin
     - 120 to 180 ps
   * - every ``clk_core`` register and SRAM clock pin of both levels
     - top ``clk_core`` port
     - 230 to 320 ps
   * - partition ``clk_core`` pins of the four copies
     - top ``clk_core`` port
     - 230 - earliest to 320 - latest partition insertion

Power and IR drop
~~~~~~~~~~~~~~~~~

The macro powers of the IR analysis scale with the clock: 1.65 mW per
``fakeram7_128x64``, 3.85 mW per ``fakeram_256x128`` and 2.75 mW per
``fakeram_256x64``. The workload runs at 909 ps. The limits stay at 1.0% for the
partition and 2.0% for the top.

The north and south rows of the partition have their rails on the die edge, where the
grid can place no via between M2 and M5. A0 feeds each of those rails from a single via
stack, so a row of port buffers that toggle every cycle drops most on that rail. HS
fills the two edge rows with decap and filler cells before placement, so that no cell
that draws current sits on a rail that takes no via. The rest of the grid is A0's.

Cells and thresholds
~~~~~~~~~~~~~~~~~~~~

Synthesis maps to RVT and LVT cells only. SLVT cells come from two sources, the clock
tree buffers and the layout's timing repair, which swaps a cell to SLVT only on a path
that fails at SS. The share stays at most 28% of each level's cells. Hold buffers stay
under 8% of each level's cell area. Utilization has no target in HS, because the fixed
outline lets it rise, and the run records give it for each level.

Revision C0
-----------

C0 is the power-recovery revision of both levels at 1.0 GHz. It gates the clock of each
SRAM and of the register groups that load rarely, and it is laid out with B0's margins
(10 ps of hold uncertainty and 90 ps of maximum transition on all nets) from its first
placement. C0 is a drop-in for A0 and B0. Both levels keep A0's outline, port list and
pins, the block keeps its 32 SRAMs and A0's channels, and the ports behave in each cycle
as in A0, so the released testbenches run on C0 unchanged.

The structure is selected by the define ``LFE_C0``, which the design descriptions
``designs/lfe_stage_c0.json`` and ``designs/lfe_top_c0.json`` set. ``lfe_stage`` and
``lfe_top`` pass it to their units as the parameter ``GATED``, whose default is 0.
Without the define the RTL elaborates to A0's structure, and the netlists of A0, B0 and
HS synthesize as released.

Power targets
~~~~~~~~~~~~~

Power is the sign-off command's figure at TT over the whole workload run of the released
testbench at 1.0 GHz, with the macro powers of section Power grid and IR drop. Logic
power is the internal, switching and leakage power of the standard cells alone, with all
power of the macro instances left out.

.. list-table::
   :header-rows: 1
   :widths: 20 20 25 35

   * - level
     - A0
     - C0 limit
     - further target
   * - ``lfe_stage``
     - 41.0 mW
     - 28.7 mW (70%)
     - logic power at most 7.8 mW, 10% under A0's 8.7 mW
   * - ``lfe_top``
     - 190.7 mW
     - 133.5 mW (70%)
     -

The top's figure counts each partition at the power of its own run, so four partitions
at their limit leave 18.7 mW for the top's cells and staging SRAMs, against 26.7 mW in
A0.

The SRAM views charge about 1.35 pJ on each edge of their clock, whether the macro is
selected or not, so a macro on a free-running clock draws about 2.8 mW at 1.0 GHz. The
saving of the SRAM gates is what these views charge for the edges of idle cycles. A
production macro draws less while deselected and would save less, so the SRAM figures
are estimates.

SRAM gates
~~~~~~~~~~

With ``GATED`` set, each of the wrappers ``sram_128x64``, ``sram_256x128`` and
``sram_256x64`` places a ``clock_gate`` in front of its macro, with the macro's chip
enable as the gate's enable. The macro then sees a rising edge only in a cycle with an
access. Because the enable is the chip enable itself, the gate is open for each kind of
access:

- a read of the buffet, the weight store or a staging memory
- the drain of the buffet's write buffer in a cycle in which its bank is free
- the write that takes the bank from a waiting read when the write buffer is full
- a weight write and a write of a staging memory
- an access in the first cycle after a reset ends

An SRAM gate does not open in reset (``clock_gate`` parameter ``OPEN_IN_RESET`` = 0),
because a macro holds no state that a reset must clear. In reset it follows the chip
enable as in any other cycle.

The test enable of an SRAM gate is tied low, so in shift mode the macro stays on its
access enable and does not follow ``scan_en``. A macro holds no scan flop, and the chains
shift without its clock. Its chip enable, address and write enable come from flops that
hold scan data in shift, so the macro is accessed at random in the cycles in which that
data selects it, as in A0, but it no longer sees an edge in every shift cycle. This
removes most random writes and most SRAM clock power from shift, and the gate's enable
stays a functional path, which shift mode times at 10 ns. The scan shift simulation
runs every chain with the SRAM gates in this state.

Register gates
~~~~~~~~~~~~~~

A register gate is a ``clock_gate`` with ``OPEN_IN_RESET`` = 1. It opens in reset
(``enable | ~rst_n``), so that the gated flops see their synchronous reset, and its SE
pin takes ``scan_en``, so that the group shifts in shift mode. All gates of both levels
are fed from the ``clk_core`` root, so the tree has one level of gating. A group of a
few flops keeps its enable as a multiplexer, because a gate costs more than it saves.

The latch of a gate holds the enable of the cycle before each rising edge, so the gate
acts as a load enable of its flops, in the first cycle after a reset as in any other.
Each gated register keeps A0's load condition in its own logic. Where a gate's enable is
wider than the loads behind it, the flops therefore still load in the cycles of A0. A
register that loaded in each cycle in A0 now loads in the cycles in which its gate is
open, which include each cycle whose value is used.

.. list-table:: Clock gates of ``lfe_stage`` in C0
   :header-rows: 1
   :widths: 22 40 10 28

   * - gate
     - registers
     - flops
     - enable
   * - ``u_mac_gate``
     - lane operands, products and accumulators, broadcast activation
     - 1,032
     - ``busy``, as in A0
   * - ``u_requant_gate``
     - requantizer pipeline: selected value, partial products, sum, limited and
       saturated value, channel information
     - 241
     - ``active`` or ``stage_valid[3:0]`` of ``requant`` (``busy`` in A0)
   * - ``u_result_gate``
     - result set, 16 x 32 bits
     - 512
     - ``acc_done``
   * - ``u_buffer_gate`` in ``buffet_ctrl``
     - write buffer (two words and addresses), bypass word
     - 212
     - ``buffer_count != 0`` or ``fill_valid``
   * - ``u_hold_gate`` in ``window_seq``
     - holding registers (two words with their information), information of the word
       in flight
     - 140
     - ``read_request``, ``in_flight`` or ``hold_pop``
   * - ``u_write_gate`` in ``weight_store``
     - write address and data
     - 136
     - ``wt_we`` pin
   * - ``u_config_gate`` in ``stage_cfg``
     - configuration pin registers, derived geometry, ``start`` and ``go``
     - 121
     - ``ctl_start`` pin, ``start`` or ``go``
   * - ``u_pack_gate`` in ``out_pack``
     - assembly word, two-word queue
     - 194
     - ``in_valid`` or ``word_pop``
   * - ``u_fill_gate`` in ``stage_link``
     - up-link data register
     - 64
     - ``up_valid`` pin
   * - ``u_send_gate`` in ``stage_link``
     - down-link data register
     - 64
     - ``word_pop``
   * - ``u_gate`` in each SRAM wrapper (7)
     - one macro
     -
     - chip enable

The remaining 207 flops of the partition are the state machines, counters, pointers,
valid bits, lane control and the credit, term and reset registers, which change in most
cycles or decide the enables. The configuration gate also clocks ``start`` and ``go``. In each
cycle in which it is closed, ``ctl_start``, ``start`` and ``go`` are 0, so both registers
hold the 0 that they would load.

.. list-table:: Clock gates of ``lfe_top`` in C0
   :header-rows: 1
   :widths: 22 40 10 28

   * - gate
     - registers
     - flops
     - enable
   * - ``u_path_gate`` in ``pixel_in``
     - input register, read queue of four words, data register toward stage 0
     - 384
     - ``accept``, ``read_pending`` or ``send``
   * - ``u_queue_gate`` in ``feature_out``
     - read queue of four words
     - 256
     - ``read_pending``
   * - ``u_data_gate`` in ``weight_loader``
     - skid buffer entries, write address and data
     - 398
     - ``wgt_tvalid`` port or ``entry_count != 0``
   * - ``u_weight_gate`` in ``stage_links``, one for each stage
     - weight bus registers of the stage
     - 136 each
     - ``weight_we`` bit of the stage
   * - ``u_copy_gate`` in ``cfg_cdc``
     - configuration copy in ``clk_core``
     - 199
     - ``config_take``
   * - ``u_gate`` in each SRAM wrapper (4)
     - one staging macro
     -
     - chip enable

The top leaves its data and credit links, the configuration bus to the stages and the
window controller on the free-running clock. The links and the bus register each stage's
words beside it, and a gate for them would take its enable across a channel from a far
partition pin or from several units, which the gate checks earlier than the registers
would. The register port runs at 100 MHz. ``feat_tdata`` loads on ``feat_tready``, which
arrives 500 ps into the cycle, too late for a gate.

Enable timing
~~~~~~~~~~~~~

A gate's enable is checked at the gate's clock pin, which the clock reaches before the
gate's sinks, earlier by the gate and the tree below it. Each enable therefore comes from
registers through a few gates, or from a port or partition pin within its input budget
(``wt_we``, ``up_valid`` and ``ctl_start`` at the partition, ``pix_tvalid`` and
``wgt_tvalid`` at the top). Where a group's load condition is decided late, its gate
takes a wider condition from registers and the flops keep the exact one. The write
buffer drains on a decision that waits for the read address, and the bypass word loads
on a hit of that address, so their gate opens whenever a word is buffered or arrives.
The weight loader's loads wait on ``wgt_tdest`` and the stage locks, so its gate opens
whenever a beat is offered or held.

The bank enables of the line buffet must equal the chip enables and cannot be widened.
``buffet_ctrl`` forms them as follows, and they equal A0's ``bank_read[b] |
bank_write[b]`` in every state.

::

   bank_enable[b] = (read_wants_bank & (read_bank == b))
                  | ((buffer_count != 0) & (buffer_addr[0][9:7] == b))

A bank is accessed when a read wants it, or when the oldest buffered word belongs to it.
In the second case the buffer drains if the read is on another bank, and on the same bank
either the read goes and the buffer waits, or the buffer is full and the write takes the
bank. The enable therefore needs neither the blocking check nor the drain decision. It
still waits for the read address (``head`` plus the offset, wrapped at 768), its compare
with the buffered addresses and the bank decode. Forming the address a cycle ahead would
need a second copy of the head and offset arithmetic kept in step with ``window_seq``,
so it is not done. The rest of this margin is left to layout, which places each SRAM
gate beside its macro. Every gated sink, SRAM clock pins included, must lie within the
insertion windows below.

Power budget
~~~~~~~~~~~~

The budget by group follows from A0's workload run and the access rates of section Line
buffet. In A0's 3x3 workload each buffet bank is accessed in fewer than one cycle in eight
and the weight store in nearly every busy cycle, the result set loads once a pixel, the
requantizer works 16 of every 144 cycles and the weight store's write registers and the
configuration load only while the stage is idle.

.. list-table:: Partition power by group at TT (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - A0, measured
     - C0, budget
     - saving from
   * - macro: specification's figure
     - 12.5
     - 12.5
     -
   * - macro: SRAM views
     - 19.8
     - 4.5
     - SRAM gates
   * - sequential
     - 4.3
     - 2.8
     - register gates
   * - clock
     - 1.6
     - 1.2
     - trees behind the gates
   * - combinational
     - 2.8
     - 2.8
     -
   * - total
     - 41.0
     - 23.8
     - limit 28.7
   * - logic power (sequential, clock, combinational)
     - 8.7
     - 6.8
     - limit 7.8

Leakage of the standard cells is 0.013 mW at TT in A0, so a change of threshold voltage
cannot move the figure. At the top the four staging SRAMs are accessed as pixels arrive
and features leave, and the budget is 4 x 23.8 + 10.0 for the staging SRAMs'
specification figure + 2.0 for their views + 4.5 for the top's cells, 111.7 mW against
the limit of 133.5 mW.

Clock trees and windows
~~~~~~~~~~~~~~~~~~~~~~~

C0 keeps the insertion windows of A0 and HS. The partition's registers and SRAM clock
pins are planned at 120 to 180 ps from its ``clk_core`` pin at SS, early to late, and
every ``clk_core`` sink of the block at 230 to 320 ps from the top's port. The window of
the partition pins is derived from the plan before layout, as 230 ps less the earliest
planned insertion to 320 ps less the latest: 110 to 140 ps. The top's own check holds the
four pins to it, whatever the partition's tree turns out to be.

Each tree is built from the gates outward. In the partition the lane array's gate and the
result set's gate are split in layout into copies of the same enable, each beside at
most 256 of its registers, so that no gate needs more than one buffer level below it.
Each SRAM gate is placed beside its macro and fed from a free tree net three buffers
above the registers' nets. At the top the register gates stay on the root, where the tree
builder balances their branches with the free registers. The partition pins leave the
tree and are fed by chains from the port, as in A0 (section Clock insertion), and each
staging SRAM gate is fed through a buffer of its own from a net three levels above the
registers, or by a chain from the port where no such net lies within 200 um, padded
until its SRAM is clocked with the registers.

The tree builder balances on its own estimate, and leaves each level's sinks a few ps
wider than its window. A clock ECO therefore follows routing at each level, the
partition's after its final report and the top's after its closing ECO, and works on the
extracted timing at SS as the own clock check reads it (early derates for the earliest
sink, late ones for the latest, SRAM clock pins included, and at the top the
partitions' sinks through their views' internal latency). While a sink lies outside the
level's window less 0.5 ps, or at the top a partition pin outside 110 to 140 ps less
0.5 ps, the tree buffer whose size one or two steps smaller narrows the miss most is
taken down to it. A smaller buffer delays its own branch and unloads its parent's net,
which brings the parent's other branches earlier, so both ends of the window can move.
A move stands only while hold at FF loses at most 1 ps, setup at SS stays above 25 ps
and no transition limit is broken. The smaller cell stays on its site, the nets at each
changed buffer are routed again and the level is extracted before the next round. At the
top the ECO sizes only the buffers of the partition and SRAM gate feeds and the pads at
the register tree's root, one or two sizes either way, on the clock paths of the span's
two ends and of the earliest and latest partition pins. It leaves the tree builder's
buffers alone, because smaller trunk buffers passed its own transition check and broke
the limit at sign-off (97.7 ps against 90 ps). A larger cell is placed again with every
other cell locked, fillers out.

Checks
~~~~~~

A gate held open by a fault leaves every port as in A0, so no port test can see it. Each
gated SRAM wrapper therefore asserts ``sram_clocked_only_on_access``: outside reset and
shift mode its macro sees a rising clock edge only with its chip enable high.
``line_buffet`` asserts ``bank_enable_is_access``, the equality of the bank enables with
the accesses. Both disable conditions take an unknown reset or scan enable as active, so
that a four-state simulation judges nothing before the reset has reached the stage. A
copy of ``sram_128x64`` whose gate is held open must fail the partition's workload run
on its assertion (``tests/cases/c0_sram_gate_open.sed``).

Spare cells
~~~~~~~~~~~

C0's base at both levels holds groups of spare cells, so that a fix after tape-out can be
made in metal. A group contains the cells below, all RVT, abutted in one row and named
``spare_gNNN_KIND``. Every input is tied to the group's tie-low cell and every output is
left open. The tie-high cell drives a net of its own, ``spare_gNNN_hi``, with no load,
which serves a metal fix that needs a constant 1 without a new connection of the cell. ASAP7 has no 2:1 multiplexer, so the AO22 stands in for one, with one of the
group's inverters on its select.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - kind
     - cell
     - use
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - ties of the group's inputs, and constants of a fix
   * - ``inv0``, ``inv1``
     - ``INVx1``
     - inverters
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - two-input gates
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - AND-OR-invert and OR-AND-invert
   * - ``ao22``
     - ``AO22x1``
     - multiplexer, or an OR of two products
   * - ``buf``
     - ``BUFx2``
     - buffer

A group is 2.91 um wide and 0.79 um2 in area. The groups hold no flop, because a spare
flop would need a clock from the frozen tree, so a fix that needs a register waits for a
new base.

The groups are fixed after global placement, ahead of the placement's repair and
legalization, on a regular grid moved to the nearest free row sites, clear of the macros
by 2 um, of the placement blockages (the partition's SRAM pin channels, the top's strip
and band) and of the tap cells. More groups are added where the grid leaves a point of
the rows out of reach. The grid's phase is the one, of 16 tried, that needs the fewest
groups. The spares are kept out of scan, and they are dont_touch, so that no repair or
resizing step changes them.

Density rule:

* Partition: every point of the standard-cell rows outside the macros, their 2 um
  clearance and the placement blockages lies within 15 um of the centre of a group
  (grid pitch 20 um).
* Top: the same within 20 um (grid pitch 28 um), and each read-data register of the
  register port (``u_reg_port.reg_rdata``) has at least three groups within 20 um.
* Row stretches shorter than a group, such as the 2 um beside a stage at the top's die
  edge, hold tap cells only and are left out.

The rule is held by the spare check on the placed partition in CI and on the routed
layouts of both levels, together with the kinds, ties, open outputs and fixed places of
every group (``flow/check_spares.tcl``). A metal spin uses up groups, so it lists the
cells that it used instead of checking the rule again.

Revision C1
-----------

C1 is the first metal-only change of C0's base. The register port gains the read-only
register ``REVISION`` at 0x0C, which reads 0x00004301 (the base revision letter 'C' in
bits 15 to 8 and the metal spin 1 in bits 7 to 0). Earlier revisions read 0 there, as at
any unused address. Writes to it have no effect. The register is a constant and needs no
reset, so a read completes as for any register, also in the first cycle after
``rst_reg_n`` is released and in the cycle after a ``START`` write completes.

The change is the RTL patch ``eco/c1_rtl.patch`` with the bench patch
``eco/c1_tb.patch``, which make applies to a copy of the sources. The top's layout is C0's
routed top, changed by the scripted ECO ``flow/eco/c1.tcl``: the patched RTL is
synthesized, the functional difference to C0's synthesized netlist is found by
simulation (``scripts/netlist_difference.py``), mapped onto spare kinds
(``scripts/spare_patch.py``) and wired from the spare groups nearest the read-data
registers. Only the nets whose pins change are routed again. No cell is added, removed,
moved or resized, and the partition and its views are C0's. The read path is timed on
``clk_reg`` (10 ns), and every net of the ECO must meet the 90 ps transition limit without
a buffer.

C1 keeps C0's clock trees, so it has the clock windows of the base.

Revision C2
-----------

C2 is the second metal-only change of C0's base, at both levels. The partition's
requantizer releases its result set at channel r = max(C_out - 7, w), where w is 8 for
C_out above 8 and 0 otherwise (section Cycles per pixel of a stage). With ``COUT`` held as
C_out - 1 in ``cout_last``, r is ``{cout_last[3], 2'b00, &cout_last[2:0]}``. The release
clears the window sequencer's pending flag, so the last term of the next pixel leaves
``window_seq`` in the next cycle and the next result set is written six cycles after the
release. That write comes at the earliest with the clock edge at which the set's last
channel is read, because after channel r at most six channels are issued and the issues
after a word start never stall. A load in the cycle of the last issue takes priority in the
requantizer's channel counter and valid state, which C0's RTL already gives, so the new
set is issued from channel 0 in the next cycle. The top's ``REVISION`` reads 0x00004302.

The change is the RTL patch ``eco/c2_rtl.patch`` with the bench patch
``eco/c2_tb.patch``, applied by make after C1's patches to a copy of the sources. The
partition's layout is C0's routed partition. Its logic patch is taken from C0's and C2's
synthesized netlists (``scripts/logic_patch.py``): the one register whose next state
differs is ``result_pending`` of ``window_seq``, and the input of its next-state cell that
carries the release is moved onto the patch. The patch reads nets of the routed base near
that cell, chosen so that a small table over them gives each new function, is mapped onto
the spare kinds by synthesis and is placed on spare groups by annealing, with the wire that
each base net may take on set by its transition on the base's extraction
(``flow/eco/spare_logic.tcl``). The path from the requantizer's channel counter and the
configuration registers to ``result_pending`` is timed on ``clk_core`` at 1.0 GHz. The
top's layout is C1's routed top, on which the spare AO22 that set bit 0 of the read data
now sets bit 1 (``flow/eco/spare_rewire.tcl``). No cell is added, removed, moved or resized
at either level, and both levels keep C0's clock trees and windows.
