Verification
============

The top-level testbench ``lfe_tb`` drives ``lfe_top`` at its ports only and checks every
feature word against the reference model ``lfe_ref_pkg``. Both were written from
Interfaces and registers and the Design specification, not from the RTL. The bench
uses no hierarchical reference into the design, no DPI and no file, so it runs
unchanged on the RTL and on netlists.

Reference model
---------------

The model computes a strip through the chain of four layers as section Configuration
of Interfaces and registers defines it. Each output channel is the wrapping 32-bit sum
of INT8 products over the unpadded window, requantized by the exact 48-bit product,
rounding half away from zero, the zero point and saturation. The model also gives the
geometry of every stage, the window span and buffet capacity, and the first legality
rule that a configuration breaks. From a strip of pixels it forms the expected feature
words, with ``feat_tlast`` on the last word of each row, ``feat_tuser`` on the first
word of the strip and zero bytes above the last channel.

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns`` (1.0 ns by default) and
``clk_reg`` at 10 ns. The phase of ``clk_reg`` against ``clk_core`` is a fraction of a
nanosecond that changes with ``+seed``, so the crossings are not exercised at one
fixed phase. Pixel, weight and feature data, layer shapes, scales and stream gaps come
from a generator seeded by ``+seed``. Bytes above the last input channel of a pixel
and weights for lanes above ``COUT`` are random, since the engine must ignore them.
Outputs are sampled at the falling edge of their clock and inputs change after the
rising edge.

Every run checks the following, and fails at the first miss with a line starting with
``BENCH FAIL`` and the reason.

* Each feature word equals the next expected word in data, ``feat_tlast`` and
  ``feat_tuser``. A word with none expected fails, and words still expected when a
  run should have ended fail, so no word can be lost or duplicated.
* A feature beat is neither withdrawn nor changed before its transfer.
* ``pix_tready``, ``wgt_tready`` and ``feat_tvalid`` are 0 at every ``clk_core`` edge
  during a core reset and 2 ps after its assertion. ``pix_tready`` and ``wgt_tready``
  are both seen at 1 within 16 cycles of the release (18 sampled edges, which allows
  for the asynchronous release and the sampling edge).
* ``reg_ack`` is 0 during a register reset and 2 ps after its assertion. It is a pulse
  of one cycle, it comes only for a pending request, and a normal request completes
  within 3 cycles of ``clk_reg``.
* Control outputs are never unknown outside reset, nor is feature data while
  ``feat_tvalid`` is 1.
* After each run ``STATUS`` shows ``DONE`` with ``BUSY``, ``CFG_ERROR`` and
  ``STAGE_ERROR`` clear.
* A watchdog stops the run after a fixed number of ``clk_core`` cycles.

Weight packets for a new run are complete before its start is written, because a
packet still queued at the start may belong to either run.

Runs
----

The sign-off command runs each line once, with ``+period_ns`` appended. The review
items are those of Design review.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - plusargs
     - what the run does
     - review items and cases
   * - ``+test=workload``
     - Four 3x3 layers of 16 to 16 channels, stride 1, on two strips of 64 by 12
       pixels, with ``feat_tready`` held at 1 and realistic scales. Prints
       ``FIGURE cycles_per_pixel``. This is also the power workload.
     - R5, R10, S2, S4, R16
   * - ``+test=mixed +seed=1``, ``+test=mixed +seed=10``
     - Three chains over 2 or 3 strips each: 1x1, 5x5 of 10 channels stride 2, 3x3,
       1x1 stride 2; 3x3 then 1x1 stride 2, with a requantizer at shift 1 meeting exact
       halves; 1x1 then 5x5 stride 2, with a layer at shift 0. Random gaps on both
       streams.
     - R2, R13, S2
   * - ``+test=backpressure +seed=2``
     - ``feat_tready`` low for spells of 200 to 3,000 cycles between spells of 100 to
       2,000 cycles, then at random 60% of cycles, on multi-strip runs.
     - S2, S4
   * - ``+test=weights +seed=3``
     - Packets for the next run offered right after the start's ``reg_ack``, which
       must not reach the running run, with at most 2 beats taken while all stages
       are locked; the next run then uses them. A start in the middle of a slow packet,
       acknowledged only after its last beat. A start with no valid weights after a
       core reset, acknowledged only after the packets. Packets for busy stages at
       random gaps.
     - R6, R9, S3
   * - ``+test=illegal +seed=4``
     - Each legality rule broken once (kernel code 3, ``CIN`` or ``COUT`` of 0, 17 or
       31, 5x5 with 11 channels, ``CIN`` unequal to the previous ``COUT``, ``WIDTH`` of
       0, 65 and 127, ``ROWS`` or ``COUNT`` of 0, a stage input narrower or shorter
       than its kernel). Each sets ``CFG_ERROR``, keeps the earlier ``DONE`` and
       starts nothing. A legal run follows.
     - R13
   * - ``+test=reset_core +seed=5``
     - ``rst_core_n`` alone in mid-run, with all streams busy. ``STATUS`` reads 0 during
       the reset, the register file keeps its contents, and pixels and weights held
       valid during the reset are taken when the ready rises and give a correct run.
     - R7, R8
   * - ``+test=reset_reg +seed=6``
     - ``rst_reg_n`` alone in mid-run, with register requests in flight. A read in the
       first ``clk_reg`` cycle after release returns the reset value, and the run goes
       on to its last word with the configuration it copied.
     - R8
   * - ``+test=reset_min +seed=7``, ``+test=reset_min +seed=11``
     - Resets of exactly 40 ns (core, register and both) from a state left by random
       traffic, followed by a correct run. Then the same three resets beginning in each
       ``clk_reg`` cycle of the start handshake, at a random ``clk_core`` phase. A cut
       start either runs to a correct end or leaves ``BUSY`` at 0.
     - R7, R8
   * - ``+test=regs +seed=8``
     - ``ID``, unused addresses, unused bits, a write followed at once by a read of the
       same register, back-to-back requests, a start write during a run (acknowledged,
       no second run), a status read and a start during a core reset.
     - S3
   * - ``+test=protocol +seed=9``
     - A 1x1 chain fed at full rate with a full buffet, starting with a one-channel
       layer. A 3x3 layer of 16 channels on 64 pixels. A one-channel 3x3 layer of 16
       outputs, whose requantizer needs more cycles than its window. A 1x1 layer before
       a 5x5 layer of 10 channels over three strips. A 5x5 layer of 10 channels at
       capacity 640. A 1x1 stride-2 layer of 16 channels on 64 pixels. Strips of 24
       rows by 4 pixels through 1x1 layers. A one-channel 3x3 layer on strips of 64 by
       16 and a 3x3 stride-2 layer of 9 channels on 64 by 9, both fed in bursts of up to
       30 and 12 words at full rate between gaps of up to 10 and 40 cycles.
     - R1, R2, R13, S1, protocol cases 2, 4 and 5

Throughput figure
-----------------

The workload run records the ``clk_core`` cycle of the last word of each output row of
its first strip. The chain is full once the first row has left, so the row period is
the mean interval from the first to the last row of that strip. The figure is this
period divided by the output width of stage 0 (62), rounded to the nearest integer.

Results
-------

All twelve runs pass on the RTL in Verilator and in the team's simulator. The times
below are wall-clock times of the runs, without the Verilator build. The simulator
compiles at the start of every run, and its times include that.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - ``clk_core`` cycles
     - Verilator
     - simulator
   * - ``+test=workload``
     - 181,114
     - 0.6 s
     - 1.0 s
   * - ``+test=protocol +seed=9``
     - 133,866
     - 0.4 s
     - 0.6 s
   * - all twelve runs
     - 678,613
     - 2.2 s
     - 5.5 s

The workload gives a row period of 8,928 cycles and ``FIGURE cycles_per_pixel 144``.

Partition bench
---------------

``lfe_stage_tb`` drives one ``lfe_stage`` at its own ports and is the partition's
sign-off bench. It was written from Interfaces and registers, section Stage partition
ports, and the Buffet and credit protocol, not from the stage RTL, and uses the same
reference package as the top's bench. It plays the producer on the up link, with credit
counting and the four-cycle return, and the consumer on the down link, which returns
credits at a chosen rate. Every down-link word is checked against the reference model,
every ``up_credit`` count against the shrink schedule of the protocol, and every
``dn_valid`` against the credits the bench has returned. ``sts_busy``, ``sts_done``,
``sts_error`` and ``sts_ready`` are checked for their timing after a start, an error and
a reset. Weight writes, configuration and start come through the stage's own ports.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - plusargs
     - what the run does
   * - ``+test=workload``
     - A 3x3 layer of 16 to 16 channels on 64 pixels over two strips; prints
       ``FIGURE cycles_per_pixel``.
   * - ``+test=layers +seed=1``, ``+seed=2``
     - Kernels 1, 3 and 5 at strides 1 and 2, random channels and widths, one to three
       strips each with new credits and zero points between them, random gaps on both
       links.
   * - ``+test=requant +seed=3``
     - Fifteen requantizer corners: scale 0, 1 and 65,535, shifts 0 to 31, zero points
       -128 and 127, saturation both ways and exact halves.
   * - ``+test=backpressure +seed=4``
     - Down-link credits held back for spells of 200 to 3,000 cycles, returned in
       batches, partial counts and a credit of 1 and 2 words.
   * - ``+test=errors +seed=5``
     - A read beyond capacity (3x3 and 5x5 with a capacity one word below the span), a
       producer that ignores its credits, a correct strip after the errors, and a shrink
       beyond capacity after a completed strip (1x1 stride 2 with a row of 8 words and a
       capacity of 7). Each must set ``sts_error`` within its window, and every word that
       leaves before it must be correct.
   * - ``+test=reset +seed=6``, ``+seed=7``
     - 25 core resets of the minimum length or up to three times it, during weight
       writes, within six cycles of a start, in mid-strip, after done and after an
       error; then a weight write or a start in the first cycle that shows
       ``sts_ready``.
   * - ``+test=protocol +seed=8``
     - Protocol cases 2, 4 and 5 at the stage's ports: a one-channel 1x1 layer at full
       rate, the row changes of a 1x1 stride-2 layer (4 words, then 128), a capacity
       equal to the span, a 5x5 layer of 10 channels at capacity 640, a write buffer full
       across a bank boundary, bursts, 255 rows.
   * - ``+test=rate +seed=9``
     - The row period of seven layer shapes with both links free, against the cycles per
       pixel of Design specification, section Throughput.

Two of its runs failed first on the frozen RTL, and both are design review items:
``+test=rate`` measured a 1x1 layer of 16 to 16 channels at 22 cycles per pixel against
the formula's 16 (R20, the formula was corrected), and ``+test=errors`` received a wrong
word after the shrink beyond capacity (R21, an RTL change). With both, all ten runs
pass, in 127 s of the sign-off command's bench check.

Revision C2 benches
-------------------

C2's benches are the released benches with C1's patch and then ``eco/c2_tb.patch``, which
make applies to a copy. The patch changes the rate formula of the partition bench to
Design specification, section Cycles per pixel of a stage, the expected ``REVISION`` of
the top bench to 0x00004302, adds the ``FIGURE cycles_per_pixel_1x1`` lines and the runs
below, and changes nothing else. The released rate run measures C_out + 6 and fails on
C2's RTL by design, as do C1's ``REVISION`` read and C2's benches on C1's RTL
(``make c2-bench-bad``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what C2 adds
   * - partition ``+test=rate +seed=9``
     - 1x1 layers of C_out 1, 4, 7, 8, 9, 12, 14, 15 and 16, with the links free and with
       the down link stalling in the tail, against the formula exactly; prints
       ``FIGURE cycles_per_pixel_1x1`` for 16 to 16 channels.
   * - partition ``+test=release +seed=10``
     - The packer's slot held low at channel 8 for C_out 9 to 14, stage resets in a
       requantizer tail, the last pixel of a strip, a change of layer between strips,
       and loads in the last issue's cycle for C_out 7, 8, 15 and 16, each checked
       against the reference model.
   * - top ``+test=protocol +seed=9``
     - At its end, four 1x1 layers of 16 to 16 channels, whose row period gives
       ``FIGURE cycles_per_pixel_1x1`` of the chain (16).
   * - top ``+test=revision +seed=12``
     - C1's five ``REVISION`` cases with 0x00004302.

The requantizer of C2 asserts ``result_read_before_load`` in every RTL run: no result set
is written before the clock edge at which the previous set's last channel is read, and a
load in that cycle passes. Gate-level runs carry no assertion. A checker in
``tb/stage/release_check.sv`` counts, on RTL, the loads, those in the last issue's cycle,
the word starts held at channels 0 and 8 and the resets in a tail. The sign-off bench may
not bind it, so ``make c2-release-check`` runs every partition run with it bound and
fails a run in which it was not. ``make c2-release-bad`` moves the release one channel
early and before the word start at channel 8, and requires the assertion, and on a copy
without the assertion the checker, to stop the release run. ``make c2-mixed-own`` runs the
released ``+test=mixed +seed=10``, which the sign-off benches of C1 and C2 leave out at
their run limit, on C1's and on C2's RTL.

What C2's benches leave out: the case counts are enforced only in the checker's runs,
and the sign-off runs check data and rate without knowing that the cases were reached.
With the down link stalled, the rate is checked on the rows after the stall ends. The
mutant draws of C2 did not fall on the release logic, and the survivors are those of C0
and C1.

Added runs
----------

Three runs are added to the locked benches by patches in ``tests/bench/``, which make
applies to copies. Each runs alone through the bench check on the RTL of A0 (also that of
B0 and HS), C0 and C2 (``make bench-added``). ``make bench-added-bad`` plants each fault
on a copy of the RTL with a script from ``tests/cases/`` and requires the run to fail with
its own message. CI holds the one-row run on C0's RTL, passing and with its fault
planted (``make ci``); the other runs and revisions are not in CI, since each bench build
takes four to seven minutes. None is in the sign-off benches, whose top configurations
hold the limit of twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - checks
   * - top ``+test=register_reset +seed=13``
     - After a run with all four packets loaded, 16 register resets of 40 ns released at
       phases from 0.05 to 9.95 ns after a ``clk_reg`` edge, each followed by a ``STATUS``
       read presented in the first cycle, which must read 0x00010F02 and be acknowledged
       within three cycles; the same 16 during a run, which must read ``BUSY`` and
       ``CORE_READY``; and after a register reset, which makes the configuration illegal,
       a ``START`` written in the first, second or third cycle at four phases each, which
       must be refused with ``CFG_ERROR`` set. Planted fault: the status and acknowledge
       synchronizers cleared by the register reset
       (``status_cleared_by_register_reset.sed``).
   * - top ``+test=single_row +seed=14``
     - Strips of one row, the fewest ``ROWS`` that a legal configuration holds
       (Interfaces and registers, section Legal configurations): two strips of 64 pixels
       through four 1x1 layers of 16 channels, then ``ROWS`` of 0 refused, then three
       strips of 45 pixels through 1x1 layers of stride 2, 1, 2 and 1 and four strips of
       one pixel, both with the pixel and feature streams stalling. ``STATUS`` is read six
       ``clk_reg`` cycles after each ``START``, where ``CFG_ERROR`` must be clear, and
       must read 0x00010F02 after each run; every feature word is checked. Planted fault:
       the strip rule refusing ``ROWS`` of 1 in place of 0 (``window_ctrl.sv`` line 142,
       ``strip_of_one_row_refused.sed``).
   * - partition ``+test=single_word +seed=13``
     - With the whole strip held in the buffet, every output pixel of 3x3 stride 1 and 2
       and 5x5 stride 1 layers of 9 and of 1 input channel to 2 output channels is timed,
       and each interval must equal k^2 x Cin x ceil(Cout / LANES) for 9 channels and
       k^2 + 1 for one (Design specification, section Cycles per pixel of a stage).
       Planted fault: a read held back in the cycle in which a held word leaves
       (``read_held_while_word_leaves.sed``).

What these runs leave out: a register reset during a core reset, the shrinks at row
changes, the top-level chain with a pixel stream sent ahead of the start, and release
phases within a simulator step of an edge. One seed fixes the phase between the clocks.
The half of the one-row fault that drops the strip rule's refusal of ``ROWS`` of 0 cannot
be seen at the ports: a stage 0 input of no rows is shorter than any kernel, so the
stage rule of the same check sets ``CFG_ERROR`` in the same cycle (step 9 of the window
controller's check) and ``+test=illegal`` reads the same ``STATUS``.

Coverage and mutants
--------------------

The mutant check of sign-off draws 30 mutants over all modules and 20 in control
logic, and the runs must catch 26 and 14 of them. The partition's draw is judged on the
partition bench and the top's on the top bench. The figures are those of the whole
sign-off run named in the run records.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - lines and branches
     - all modules
     - control logic
   * - ``lfe_stage``
     - 100% and 100%
     - 28 of 30
     - 17 of 20
   * - ``lfe_top``
     - 98.9% and 98.8%
     - 28 of 30
     - 16 of 20

The partition's five survivors, each with the reason read from the RTL why its effect does
not reach the stage's ports in these runs (none was simulated further):

* ``buffet_ctrl.sv`` line 138, the write buffer count set to 2 by a start or reset.
  The two stale entries drain in the two cycles after the stage's ``start`` flop, before
  the first word of a strip can arrive through the link and input registers.
* ``buffet_ctrl.sv`` line 35, bit 9 of the head wrap. The head then stays 768 above its
  true value, and the read address wrap still gives the right bank unless head and
  offset together pass 1535, which needs an offset of at least 513 with the head
  between 247 and 255.
* ``window_seq.sv`` line 210, ``term_valid`` not cleared by a reset or start. Its next
  value is ``emit``, which is 0 in a reset and at every start.
* ``out_pack.sv`` line 39, the assembly loaded in every cycle. The requantizer issues
  the channels of a word in consecutive cycles, so the next valid channel after a gap
  is always the first of a word, which clears the assembly.
* ``requant.sv`` line 59, ``active`` and ``channel`` not reset. A reset clears the
  packer's reserved count, and the requantizer finishes the word it was issuing within
  16 cycles, inside the 40 cycles of the shortest core reset.

The top's survivors were not examined further: in the main set, the credit count of
stage 2's down link decremented in every cycle and bit 61 of stage 2's packer assembly
stuck at 1, and in the control set, the start request of the register port, the enable
of ``term_act`` in stage 0, the start enable of ``channel_last`` in stage 1 and the hold
check of stage 2's read request.

Not covered by the testbench
----------------------------

The bench sees the ports only, so these checks belong to assertions in the RTL or to
other runs:

* no buffet bank read and written in one cycle, and a write buffer of at most two
  words (R1, S1, protocol case 4),
* the credit loop of exactly 4 cycles on every link and the credit equation at every
  edge (R3, protocol cases 1 and 6),
* no ``ctl_start`` reaching a busy stage (R16),
* a stage with ``cfg_capacity`` below its span stopping with ``sts_error`` (protocol
  case 3), which the partition bench runs at the stage's own ports,
* unknown control outputs after reset in a four-state run, and scan shift through
  every chain (R7, R14).

A start and the first beat of a packet in the same ``clk_core`` cycle is not forced,
because the bench cannot place a register write in a chosen core cycle. The rule that
a span must not exceed 768 words is not exercised. With ``WIDTH`` at most 64, kernels
of at most 5 and 2 words per pixel, the largest span is 650 words (5x5, stride 2, width
64), so no configuration can break it. ``STAGE_ERROR`` is never set by the bench,
since only a design fault can set it. Physical items (R4, R11, R12, R15) are checked by
the flow and sign-off.
