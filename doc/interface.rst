Interfaces and registers
========================

Dalibarda-LFE has four stream and control interfaces at the top, ``lfe_top``, and one
set of link, weight, configuration and status ports on each stage partition,
``lfe_stage``. All stream ports are synchronous to ``clk_core``. The register port is
synchronous to ``clk_reg``, which is asynchronous to ``clk_core``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``clk_reg``
     - in
     -
     - register clock, 100 MHz
   * - ``rst_core_n``
     - in
     - async
     - core domain reset, active low
   * - ``rst_reg_n``
     - in
     - async
     - register domain reset, active low
   * - ``pix_tdata[63:0]``
     - in
     - ``clk_core``
     - one word of an input pixel
   * - ``pix_tvalid``
     - in
     - ``clk_core``
     - word valid
   * - ``pix_tlast``
     - in
     - ``clk_core``
     - last word of a row (not used by the engine)
   * - ``pix_tuser``
     - in
     - ``clk_core``
     - first word of a strip (not used by the engine)
   * - ``pix_tready``
     - out
     - ``clk_core``
     - input staging memory can take a word
   * - ``feat_tdata[63:0]``
     - out
     - ``clk_core``
     - one word of an output feature pixel
   * - ``feat_tvalid``
     - out
     - ``clk_core``
     - word valid
   * - ``feat_tlast``
     - out
     - ``clk_core``
     - last word of an output row
   * - ``feat_tuser``
     - out
     - ``clk_core``
     - first word of an output strip
   * - ``feat_tready``
     - in
     - ``clk_core``
     - the NPU takes the word
   * - ``wgt_tdata[127:0]``
     - in
     - ``clk_core``
     - one weight word (16 INT8 weights)
   * - ``wgt_tvalid``
     - in
     - ``clk_core``
     - beat valid
   * - ``wgt_tlast``
     - in
     - ``clk_core``
     - last beat of a weight packet
   * - ``wgt_tdest[1:0]``
     - in
     - ``clk_core``
     - stage that the packet is for
   * - ``wgt_tready``
     - out
     - ``clk_core``
     - weight loader can take a beat
   * - ``reg_req``
     - in
     - ``clk_reg``
     - register request
   * - ``reg_we``
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - ``clk_reg``
     - register address (one address per 32-bit register)
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - request completed
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - both
     - scan shift enable
   * - ``scan_mode``
     - in
     - both
     - test mode (passed to the stages; the reset synchronizers are not bypassed)
   * - ``scan_in[5:0]``
     - in
     - both
     - scan chain inputs
   * - ``scan_out[5:0]``
     - out
     - both
     - scan chain outputs

Scan chains 0 to 3 run through chain 0 to 3 of the four stages in order (stage 0 first).
Chain 4 holds the top's ``clk_core`` registers and chain 5 its ``clk_reg`` registers. In
the RTL the scan outputs are tied low and the chains are stitched after placement.

Every output of the top comes from a register. ``pix_tready``, ``wgt_tready``,
``feat_tvalid`` and ``reg_ack`` are also forced to 0 by the reset synchronizer output of
their domain, which asserts asynchronously with the reset.

Streams
-------

All three streams follow AXI4-Stream: a beat is transferred in a cycle in which both
``tvalid`` and ``tready`` are 1. A source never withdraws ``tvalid`` or changes the beat
before the transfer.

Pixel stream
~~~~~~~~~~~~

A pixel of stage 0's layer has ``CIN`` channels (``CIN`` of ``LAYER0``) and takes
P = ceil(CIN / 8) words. Word 0 carries channels 0 to 7 and word 1 channels 8 to 15.
Channel c of a word sits in bits [8c+7:8c] as a two's-complement INT8. Bytes above the
last channel are ignored.

A strip is ``ROWS`` rows of ``WIDTH`` pixels (register ``STRIP``), sent row by row and
pixel by pixel from the left, with the words of a pixel in order. Strips follow one
another with no gap in the word count. The engine frames the stream by counting words,
so ``pix_tlast`` and ``pix_tuser`` are not used.

The input staging memory holds 512 words. ``pix_tready`` is 1 while it has room, the
core domain is out of reset and every stage reports that it has left reset. Words can be
accepted before a run starts and are held until the strip they belong to is started.
``pix_tready`` is registered and falls when the memory holds 512 words, so no word is
ever offered to a full memory.

Feature stream
~~~~~~~~~~~~~~

Stage 3's output pixel has ``COUT`` channels (``COUT`` of ``LAYER3``) and takes
ceil(COUT / 8) words in the same format as the pixels. Bytes above the last channel are
0. Each strip gives H3 rows of W3 pixels (see Geometry), in raster order.
``feat_tuser`` is 1 on the first word of each strip and ``feat_tlast`` on the last word
of each row.

``feat_tready`` may be held low for any length of time. The chain then stalls through
its credits and no word is lost.

With the streams free, the chain delivers a pixel every c cycles of ``clk_core``, where c
is the largest stage time c_i of Design specification, section Cycles per pixel of a
stage. A stage whose requantizer is slower than its lanes takes C_out + 6 cycles in
revisions A0 to C1 and r + 7 in C2, with r = max(C_out - 7, w) and w = 8 for C_out above 8,
else 0. Four 1x1 layers of 16 to 16 channels run at 22 cycles a pixel before C2 and at 16
in C2. The 3x3 workload runs at 144 in every revision.

Weight stream
~~~~~~~~~~~~~

A weight packet loads the weight store of the stage named by ``wgt_tdest``. Beat n of
the packet is written to weight word n (addresses count modulo 256). ``wgt_tdest`` must
be the same on every beat of a packet, and ``wgt_tlast`` ends it. Lane l takes the byte
at bits [8l+7:8l] of a weight word as the weight for output channel l. The weight of
kernel position (ky, kx) and input channel ci is at word (ky x k + kx) x CIN + ci.

The weight loader keeps a weights-valid bit and a weight lock for each stage. The valid
bit is cleared when the first beat of a packet is written and set when its last beat is
written. While a stage's lock is set, no beat for that stage is written. A beat that
waits for a lock holds the beats behind it, whatever their destination. ``wgt_tready``
is registered and the loader has a two-entry skid buffer, so one beat may still be
accepted in the cycle after a stall begins.

Register port
-------------

A request is presented by raising ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata``, which stay stable until the request completes. The request completes in
the cycle in which ``reg_ack`` is 1. ``reg_ack`` is a pulse of one cycle, and read data
is valid in that cycle. The host may present the next request in the following cycle.
Only one request is outstanding at a time. Reads and writes to unused addresses
complete normally, reads return 0 and writes have no effect.

A request normally completes within 3 cycles of ``clk_reg``, counting the cycle in which
``reg_req`` rises as the first. It is acknowledged in its second cycle, and can be in its
third when it is presented in the first two cycles after ``rst_reg_n`` is released. A
write of ``START`` completes only after the core domain has taken the start (see
Starting a run), which can take longer.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C464541
   * - 0x01
     - ``CONTROL``
     - WO
     - [0] ``START``; reads return 0
   * - 0x02
     - ``STATUS``
     - RO
     - [0] ``BUSY``, [1] ``DONE``, [2] ``CFG_ERROR``, [7:4] ``STAGE_ERROR``,
       [11:8] ``WEIGHTS_VALID``, [15:12] ``WEIGHT_LOCK``, [16] ``CORE_READY``
   * - 0x03
     - ``STRIP``
     - RW
     - [6:0] ``WIDTH`` (pixels of a stage 0 input row), [15:8] ``ROWS`` (stage 0 input
       rows of a strip), [31:16] ``COUNT`` (strips of a run)
   * - 0x04 + 2i
     - ``LAYERi``
     - RW
     - [1:0] ``KERNEL`` (0: 1x1, 1: 3x3, 2: 5x5), [4] ``STRIDE`` (0: 1, 1: 2),
       [12:8] ``CIN``, [20:16] ``COUT``
   * - 0x05 + 2i
     - ``QUANTi``
     - RW
     - [15:0] ``SCALE`` (unsigned), [20:16] ``SHIFT``, [31:24] ``ZERO`` (signed)
   * - 0x0C
     - ``REVISION``
     - RO
     - revision C1 and later: [7:0] metal spin, [15:8] base revision letter in ASCII;
       writes have no effect. Unused in earlier revisions, so it reads 0 there.

``REVISION`` lets software tell the layouts apart, since each revision keeps A0's ports
and registers.

.. list-table:: Reads at 0x0C
   :header-rows: 1
   :widths: 40 60

   * - revision
     - read data
   * - A0, B0, HS, C0
     - 0x00000000 (unused address)
   * - C1
     - 0x00004301 ('C', spin 1)
   * - C2
     - 0x00004302 ('C', spin 2)

``REVISION`` is a constant, so it needs no reset. A read of it completes as for any
register, also when it is the first request after ``rst_reg_n`` is released and when it
follows a ``START`` write at once while the run goes on.

Writable registers reset to 0 and read back as written, with unused bits as 0. ``STATUS``
is formed in the core domain and each bit passes its own synchronizer into ``clk_reg``,
so a read can see one bit change a cycle before another.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 22 78

   * - bit
     - meaning
   * - ``BUSY``
     - a run is in progress, from the accepted start to the end of its last strip or its
       abort
   * - ``DONE``
     - the last run finished all its strips; cleared by the next accepted start
   * - ``CFG_ERROR``
     - the last start was refused for an illegal configuration; cleared by the next start
       that is checked
   * - ``STAGE_ERROR[i]``
     - stage i stopped on a buffet error; cleared only by a core reset
   * - ``WEIGHTS_VALID[i]``
     - stage i holds a complete weight packet
   * - ``WEIGHT_LOCK[i]``
     - stage i's weight store is locked for a run
   * - ``CORE_READY``
     - the core domain is out of reset and every stage has reported that it left reset

Each status bit changes before the acknowledge of the start that changes it, so a
``STATUS`` read presented after the ``reg_ack`` of a ``START`` shows the outcome of that
start.

Configuration
-------------

Geometry
~~~~~~~~

Stage i has kernel k_i (1, 3 or 5), stride s_i (1 or 2), input width W_i, input rows H_i
and P_i = ceil(CIN_i / 8) words per input pixel. W_0 and H_0 are ``WIDTH`` and
``ROWS``. Each layer is unpadded, so

* W_(i+1) = floor((W_i - k_i) / s_i) + 1 and H_(i+1) = floor((H_i - k_i) / s_i) + 1,
* output pixel (ox, oy), channel co, is the sum over ky, kx < k and ci < CIN of
  in[oy s + ky][ox s + kx][ci] x w[ky][kx][ci][co], as a wrapping 32-bit two's-complement
  sum of products of INT8 values, and is then requantized.

W3 and H3 are W_4 and H_4, the width and rows of stage 3's output.

Requantization
~~~~~~~~~~~~~~

For an accumulator value a (signed 32 bits), ``SCALE`` m (unsigned 16 bits), ``SHIFT``
n and ``ZERO`` z (signed 8 bits):

* p = a x m, exact (48 bits signed),
* r = p for n = 0, and otherwise r = sign(p) x floor((abs(p) + 2^(n-1)) / 2^n), which
  rounds half away from zero,
* y = r + z, saturated to -128 .. 127.

Buffet capacity
~~~~~~~~~~~~~~~

For stage i the window span is S = ((k - 1) x W + k) x P words, plus W x P for stride
2. The capacity is C = min(768, ceil(S / (W x P)) x W x P), which is the span rounded
up to whole input rows. The capacity of the output staging memory, seen by stage 3, is
512 words.

Legal configurations
~~~~~~~~~~~~~~~~~~~~

A start is refused and sets ``CFG_ERROR`` unless all of these hold:

* ``WIDTH`` is 1 to 64, ``ROWS`` and ``COUNT`` are not 0,
* for every stage, ``KERNEL`` is not 3, ``CIN`` and ``COUT`` are 1 to 16 and k^2 x CIN
  is at most 256,
* ``CIN`` of stage i+1 equals ``COUT`` of stage i,
* W_i is at least k_i and H_i is at least k_i for every stage,
* the span S of every stage is at most 768 words.

The last rule follows from the others. The widest span is that of a 5x5 stride-2 layer
of 9 or 10 channels on a 64-pixel row, 650 words, so no start is refused for it and the
window controller has no logic for it.

Starting a run
~~~~~~~~~~~~~~

A write of ``CONTROL`` with ``START`` = 1 is passed to the core domain with a four-phase
handshake. The core domain takes it as follows, and only then is ``reg_ack`` returned.

1. While a run is in progress, or while any ``STAGE_ERROR`` bit is set, the start is
   ignored.
2. Otherwise the configuration registers are copied and checked. An illegal one sets
   ``CFG_ERROR`` and no run starts.
3. A legal one clears ``DONE`` and ``CFG_ERROR`` and sets ``BUSY``. The lock of each
   stage is then set as soon as that stage holds valid weights and no packet for it is
   partly written. The start is acknowledged when all four locks are set.

Weight beats offered after ``reg_ack`` of the start belong to the next run and are held
off until this run ends. The host must therefore send every packet that a run needs
before any packet for the next run. A packet for a locked stage at the head of the
stream holds back the packets behind it, so a start that still waits for one of those
is never acknowledged until a core reset. A packet whose last beat is transferred before
the ``START`` write is presented is used by this run. A packet whose first beat is written
before the lock of its stage is set is completed and used by this run. Whether a packet offered during the
handshake belongs to this run or the next is free. The register port serves one request
at a time, so the configuration registers cannot change during the handshake.

The run then processes ``COUNT`` strips. Each strip starts all four stages in the same
cycle, with every credit counter loaded with its consumer's capacity. The next strip is
started only when every stage reports done, which includes an empty buffet and every
credit of its down link returned, and the output staging memory is empty. The locks are
released when the run ends.

A run ends early when a stage sets its error bit. ``BUSY`` then falls, ``STAGE_ERROR``
shows the stage and ``DONE`` stays 0. Only a core reset clears the error.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - register write and read of one address
     - cannot meet, because one request is served at a time
   * - start write while a run is in progress
     - ignored and acknowledged, the run goes on
   * - start and the first beat of a weight packet for an unlocked stage in one cycle of
       ``clk_core``
     - the lock is set first and the beat waits for the run to end
   * - start while a packet for a stage is partly written
     - the packet is completed, then the lock is set and the start acknowledged
   * - start while a stage has no valid weights
     - the next packet for that stage is taken, then its lock is set
   * - weights for a locked stage
     - held off, with the beats behind them, until the run ends
   * - status read during a core reset
     - completes normally; for a read first sampled at the third rising edge of ``clk_reg``
       after the reset asserts, or later, ``CORE_READY``, ``BUSY``, ``DONE``,
       ``CFG_ERROR``, ``STAGE_ERROR``, ``WEIGHTS_VALID`` and ``WEIGHT_LOCK`` read 0
   * - start during a core reset, before ``CORE_READY`` reads 1 after it, or a core reset
       during a start handshake
     - acknowledged with no effect
   * - fill, read and shrink of one buffet in one cycle
     - each is checked against the pointers of the start of the cycle; a read of a word
       still in the write buffer is served from it, and a shrink frees words only after
       the read of the same cycle
   * - fill and read of one buffet bank in one cycle
     - the read takes the bank and the fill waits in the write buffer, unless the buffer
       is full, when the write takes the bank and the read waits one cycle

Resets
------

Each reset is asynchronous at its pin and synchronized in the top. Its minimum length is
4 periods of ``clk_reg`` (40 ns), with both clocks running, for each reset. This covers the
two synchronizer stages of each domain, the registered reset pipeline into every stage,
and the two synchronizer stages through which the other domain sees the reset. The
synchronizers are used in scan mode too, where a reset asserts at once and releases after
two clock edges.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - in its own domain
     - seen from the other domain
   * - ``rst_core_n``
     - Aborts any run. Clears the stages, the staging memories' pointers, the weights-valid
       bits, the locks and all status. The weight stores keep their words.
       ``pix_tready``, ``wgt_tready`` and ``feat_tvalid`` fall at once and stay 0 until
       every stage reports that it left reset. The ports can be 1 again at most 16
       ``clk_core`` cycles after ``rst_core_n`` is released.
     - The register file keeps its contents. ``STATUS`` reads as in the table above. A
       start that is waiting is acknowledged with no effect.
   * - ``rst_reg_n``
     - Returns every register to its reset value. ``reg_ack`` falls at once and stays 0
       during reset. The first request is served in the first cycle after release.
       ``STATUS`` reads the core's status from the first request after release.
     - A run in progress goes on with the configuration it copied. A start whose request
       the core has already seen still runs; whether a start cut by the reset runs is
       free, and ``BUSY`` shows it.

After both resets, in either order, no run is in progress until a ``START`` is written.

Stage partition ports
---------------------

Every functional input of ``lfe_stage`` is registered at its pin and every functional
output comes from a register. The clock and the scan ports are not registered.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core_n``
     - in
     - synchronous reset, active low, registered and pipelined inside
   * - ``up_data[63:0]``, ``up_valid``
     - in
     - up link words from the producer
   * - ``up_credit[9:0]``
     - out
     - words released by a shrink, valid for one cycle, 0 otherwise
   * - ``dn_data[63:0]``, ``dn_valid``
     - out
     - down link words to the consumer
   * - ``dn_credit[9:0]``
     - in
     - words released by the consumer
   * - ``wt_we``, ``wt_addr[7:0]``, ``wt_wdata[127:0]``
     - in
     - weight store write port
   * - ``cfg_kernel[1:0]``, ``cfg_stride``, ``cfg_cin[4:0]``, ``cfg_cout[4:0]``
     - in
     - layer, coded as in ``LAYERi``
   * - ``cfg_width[6:0]``, ``cfg_rows[7:0]``
     - in
     - input width W and rows H of the layer
   * - ``cfg_capacity[9:0]``
     - in
     - capacity C of this stage's buffet
   * - ``cfg_credit[9:0]``
     - in
     - capacity of the consumer, loaded into the down link's credit counter
   * - ``cfg_scale[15:0]``, ``cfg_shift[4:0]``, ``cfg_zero[7:0]``
     - in
     - requantization
   * - ``ctl_start``
     - in
     - one-cycle pulse that starts a strip; ``cfg_*`` are taken in the same cycle
   * - ``sts_busy``
     - out
     - from start until done or error
   * - ``sts_done``
     - out
     - strip finished: every output word sent, every down link credit returned and the
       buffet empty; held until the next start
   * - ``sts_error``
     - out
     - sticky buffet error; the stage stops; cleared by reset only
   * - ``sts_ready``
     - out
     - the stage has left reset
   * - ``scan_en``, ``scan_mode``
     - in
     - shift enable and test mode
   * - ``scan_in[3:0]``
     - in
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - scan chain outputs, tied low in the RTL

The links carry no row-end flag. A stage frames its input by counting words, from the
width and channel count of its layer, exactly as the input staging memory does for the
pixel stream.

The credit loop from a consumer's shrink to the producer's fill decision is exactly 4
cycles: the consumer's shrink register drives ``up_credit``, the top's link register
passes it on, the producer's ``dn_credit`` input register takes it, and the credit
counter adds it. A word sent on ``dn_data`` in cycle t enters the consumer's write
buffer in cycle t + 3.
