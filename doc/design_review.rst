Design review
=============

The plan of Dalibarda-LFE was reviewed before design work by working concrete cases
through it and recomputing its budgets. Each row below gives a failing case, its
severity, the fix now in the specification, and the test or run that exercises it.
Rows R1 to R15 and S1 to S5 come from two reviews of the plan, rows C1 to C5 from the
review of revision C0, rows M1 to M5 from the review of the spare cells and the
metal-only revision C1, and rows Q1 to Q4 from the review of the metal-only functional
revision C2. Rows R16 to R21 were found in the plan's derivations.
Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The buffet SRAMs are single-port. With a read in each cycle, a fill due in cycle
       t+3 lands on the bank being read, about one fill in three in the 3x3 workload
       and 63 of 64 pixels in a 1x1 layer fed at full rate.
     - serious
     - Each buffet word is read once into a holding register. Fills pass a two-word
       write buffer that writes when its bank is free, and a read of a buffered word
       is served from the buffer (see S1 for a full buffer).
     - pipeline model, ``+test=protocol`` with a full buffet and a 1x1 layer at full
       rate, assertion in ``line_buffet`` that no bank is read and written in one cycle,
       checked in every run
   * - R2
     - A read beyond the occupancy or a shrink larger than it was an error. A 3x3 layer
       feeding a 1x1 stride-2 layer shrinks 4 words with 2 filled, and the first read
       of each strip finds occupancy 0, so a legal chain stops in its first row.
     - serious
     - Such reads and shrinks stall ``window_seq`` until the words are filled. Only a
       request beyond the capacity or a fill without credit is an error.
     - message and pipeline models, ``+test=mixed`` (3x3 then 1x1 stride 2, and 1x1
       then 5x5 stride 2), ``+test=protocol``
   * - R3
     - Credits were single pulses, but a shrink releases 2 words per 16-channel pixel
       and 256 at a stride-2 row change, so the later credits miss the 4-cycle loop.
     - serious
     - ``up_credit[9:0]`` and ``dn_credit[9:0]`` carry a count, which the counter adds
       in one cycle.
     - assertions in ``stage_links`` (one register between stages) and ``stage_link``
       (pin register, then the counter), checked on every link in every run, including
       the stride-2 row changes of ``+test=mixed``, pipeline model
   * - R4
     - With the up-link and down-link pins near one common corner, one link of each
       stage was about 115 um long, and the pins stay frozen for B0.
     - serious
     - Up link near the north-west corner, down link near the south-east, weights and
       configuration near the south-west, with stage 0 MY, stages 1 and 2 R0 and stage
       3 MX.
     - floorplan check in CI (pin sides, orientations), link wire lengths in the placed
       top's run record
   * - R5
     - With 12 to 15 lanes a 16-channel layer takes two passes (288 cycles), which is
       not proportional scaling.
     - serious
     - 16 lanes are expected. Fewer lanes only with the lanes shared across the 16
       accumulators (192 cycles at 12) and a revised goal.
     - trial synthesis cell counts in runs/, figure of ``+test=workload``
   * - R6
     - A ``wgt_tready`` that depends on ``wgt_tdest`` in the same cycle leaves
       1,000 - 500 - 550 - 30 = -80 ps for its path.
     - serious
     - All ready outputs are registered. The weight loader has a two-entry skid buffer,
       and one beat may be accepted after a stall begins.
     - top port timing at SS in the placed and signed-off runs, ``+test=weights`` with
       weights held off
   * - R7
     - Gated accumulators and requantizer get no clock during reset, so their valid
       bits stay unknown and a junk pixel can leave at the first start. An idle stage
       also stopped its scan chains in shift mode.
     - serious
     - The clock gate's enable is ORed with the domain's reset and its SE pin takes
       ``scan_en``. Valid bits stay on the ungated clock.
     - four-state simulation after reset (no unknown control output), scan shift
       simulation through all chains with idle stages
   * - R8
     - At reset assertion a registered ``pix_tready`` or ``reg_ack`` stays 1 until the
       next edge. At release the top can accept a weight beat that a stage still in
       reset then clears.
     - serious
     - Ready, valid and acknowledge outputs are forced low by the synchronizer output,
       which asserts at once. The top opens its ports only after all stages report
       that it left reset, and the minimum reset length includes the pipeline.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_min``, each asserting
       the reset in each cycle of a transfer and accessing the port in the first cycle
       after release
   * - R9
     - A start can reach a stage while its weights are still being written, so the
       layer runs on a mix of old and new weights, and beats accepted after the start
       reach the weight SRAM while the lanes read it.
     - serious
     - A weight lock for each stage in the top. A stage starts only after the last
       beat of its packet is written, and no beat for it is accepted from its start on
       (extended by S3).
     - ``+test=weights`` with weights sent to a busy stage and a start in the middle of
       a packet
   * - R10
     - Unpadded layers shrink the rows (64, 62, 60, 58, 56), so cycles per pixel
       counted at stage 3 read about 159 while each stage works at 144.
     - serious
     - The figure is the steady-state feature row period divided by the output width
       of stage 0, which sets the row period.
     - ``+test=workload`` printing ``FIGURE cycles_per_pixel``
   * - R11
     - A pin channel of 7 um leaves no room for the M5 supply straps that cross it.
     - minor
     - About 10 um for each buffet pin channel.
     - congestion map and global route overflow of the placed partition in its run
       record
   * - R12
     - An input band of 45 um cannot hold the 42 um SRAM with its halo and the edge
       margin.
     - minor
     - The band is 52 um.
     - floorplan check in CI
   * - R13
     - Raising the capacity to whole rows does not give a row of run-ahead for a 5x5
       layer of 9 or 10 channels (640 words against a span of 522).
     - minor
     - The claim is dropped. The capacity is the span rounded up to whole rows within
       768 words, and the throughput rule is a bound for such layers.
     - message model at the largest span, ``+test=mixed`` with a 5x5 layer of 10
       channels, ``+test=illegal`` with 11 channels
   * - R14
     - Registering all partition inputs would register ``scan_en``, so the enable
       lags the chains by a cycle and the case value set at the port stops at that
       register.
     - minor
     - The clock, ``scan_en``, ``scan_mode`` and the scan ports are not registered at
       the partition boundary.
     - scan shift simulation through all chains, early sign-off of the shift mode
   * - R15
     - The plan named the SRAM outputs as the longest paths, but an 8x8 multiplier
       with the stock adder map missed 800 ps after placement on this kit, and the
       requantizer's 32 by 16 multiply is larger.
     - minor
     - Multiply and accumulate are separate pipeline stages, the requantizer is
       pipelined over at least two stages, and the SLVT share goes to the multiplies.
     - placed timing at SS with the worst paths in the run record, SLVT share script
   * - S1
     - The two-word write buffer overflows when fills arrive in each cycle while reads
       keep its bank busy. In a 1x1 layer of one channel fed at full rate, head and
       tail share a bank and a third fill arrives with both entries waiting.
     - serious
     - When the buffer is full the write wins the bank and the read waits one cycle.
       The next buffet word is prefetched into the holding register.
     - pipeline model, ``+test=protocol`` with a one-channel 1x1 layer at full rate and
       a 3x3 layer of 1 and 16 channels fed every cycle
   * - S2
     - Nothing stops the lanes while the requantizer or the down link is busy. A 1x1
       layer of 1 to 16 channels completes a pixel in each cycle while the requantizer
       needs 16, so accumulators are overwritten, and a stalled ``feat_tready`` loses
       pixels the same way.
     - serious
     - A result register after the accumulators. ``window_seq`` stalls before
       completing a pixel while it is occupied, and cycles per pixel are the maximum
       of the lane, requantizer and link times.
     - ``+test=backpressure``, ``+test=mixed`` with 1x1 layers, ``+test=workload``
   * - S3
     - Weights for the next run can replace those of a run already requested. After
       the start of a run is acknowledged, a packet for a stage that the window
       controller has not yet locked is written and the run uses it.
     - serious
     - The start is acknowledged only after all four weight stores are locked, and the
       locks are held until the run's last strip ends.
     - ``+test=weights``, ``+test=regs`` for the timing of the start's acknowledge
   * - S4
     - Reloading the credit counters at a strip start overfills a consumer that still
       holds words of the previous strip, because the producer then sends a full
       capacity on top of them.
     - serious
     - A strip starts only when all stages are done, which includes an empty buffet and
       all credits returned. Both protocol models include a restart.
     - message and pipeline models with a restart, ``+test=workload`` over several
       strips, ``+test=backpressure``
   * - S5
     - No clock insertion budget spans the two levels. If the top balances only to the
       partitions' clock pins, the partition registers lag the top's link registers
       by the partition's insertion (about 75 ps at FF), and the top needs about
       70 ps of hold delay on each of 4 x 292 partition inputs, about 600 um2 or 40% of
       its cell area against the 8% limit.
     - serious
     - Insertion targets for both levels and the partition pin delays are set before
       hardening, derived from the 420 ps output budget (Design specification, section
       Clock insertion).
     - clock tree run records of both levels with insertion and skew, flat timing
       script, hold buffer share script, port skew in sign-off
   * - R16
     - ``sts_done`` is held until the next start and returns through registers. After
       the start of strip n+1 in cycle t, the window controller still sees done from
       strip n for the round trip and starts strip n+2 at once, reloading the credits
       as in S4. With extra bus registers for the far stages 0 and 3, the stages would
       also start in different cycles.
     - serious
     - The configuration, start and weight buses of all stages pass the same number of
       registers. The window controller ignores stage status for a guard interval
       longer than the round trip after each start.
     - ``+test=workload`` and ``+test=mixed`` over several strips, checking the words
       of each strip (no assertion in the stage yet checks that a start never meets a
       busy stage)
   * - R17
     - The SRAMs need 50 ps of hold on all inputs at all corners. With the platform's
       hold buffer alone (BUFx2, about 11 ps at FF), three per SRAM input and two per
       boundary input put 147 um2 of hold buffers in the top after B0, 9.7% of its
       estimated cell area against the 8% limit.
     - serious
     - SRAM clock pins are balanced with the flops that drive them, and hold repair may
       use the HB hold cells (about 28 ps for 0.087 um2), which gives 75 um2 or 5.0%.
     - hold buffer share script on A0 and after the B0 ECO, the ECO's run record
   * - R18
     - Stacked banks share the channel along their column. A column of three sends 286
       wires past its last bank, 13.7 um of M5 tracks, more than the 10 um channel.
     - minor
     - The banks of a column share one write data bus, and the channel is routed on
       M3 and M5, which take 5.9 um.
     - floorplan check in CI (channel widths), congestion map and global route overflow
       of the placed partition

   * - R19
     - The stages carry ``dn_last`` to the next stage's ``up_last``, which no stage reads,
       and ``feature_out`` counts the words of a row for ``feat_tlast`` instead of using
       stage 3's ``dn_last``. The row-end logic behind ``dn_last`` therefore shows at no
       port of the top, and mutants on it survive every test.
     - minor
     - The flags are taken out of the partition's ports and of the links at both levels,
       after RTL freeze. Both the stages and the output framing count words, so a flag
       that no stage reads would add a register chain and two partition pins for no
       function. A checked flag was the other choice, but inside one chip it could only
       report a fault of the links themselves, which the credit assertions already cover.
     - ``rtl_freeze`` record in runs; partition port table (Interface, section Stage
       partition ports)

   * - R20
     - The partition's own bench measures a 1x1 layer of 16 to 16 channels at 22 cycles
       per pixel, where the throughput formula gave 16. The result register is released
       when the requantizer issues its last channel, and the next pixel's result set
       arrives six cycles after its last term: one cycle from ``window_seq`` to the term
       register, three lane stages, the completion flag and the load. The formula left
       these six cycles out for requantizer-bound layers.
     - minor
     - The formula is corrected to C_out + 6 for the requantizer time (Specification,
       section Throughput). The requirements fix only the 3x3 layer of 16 to 16
       channels, which stays lane-bound at 144 cycles. A requantizer-bound stage loses
       up to 6 cycles a pixel; releasing the result set earlier needs a stall-free tail
       of channel issues and is left for a later revision.
     - ``+test=rate`` of the partition bench, every layer shape against the corrected
       formula
   * - R21
     - After a buffet error the stage drops ``sts_busy``, which closes the clock gates of
       the lanes and the requantizer while a pixel is still in them. Their valid flags
       run on the free clock, so the packer took bytes from frozen registers and the down
       link sent a wrong word after the error. The partition bench found it with a
       1x1 stride-2 layer whose row of 8 words meets a capacity of 7.
     - minor
     - The packer takes no byte once the error is set, so the stage stops as the
       specification states and no word leaves after the error. RTL change after
       freeze.
     - ``+test=errors`` of the partition bench, shrink beyond capacity after a completed
       strip; ``rtl_freeze`` record in runs
   * - C1
     - A 1x1 layer of 16 channels fed at one word a cycle: a read of bank 0 every 8
       cycles holds back a fill, the two-word write buffer stays full, and a later fill
       finds no place, so a word is lost.
     - serious as stated, no fault in the design
     - None needed. The plan had left out the rule of S1: when the buffer is full the
       write takes the bank and the read waits a cycle. An SRAM gate's enable is the
       macro's chip enable itself, so the gate is open for that write as for every
       access.
     - ``+test=protocol`` of both benches with a full buffet and a 1x1 layer at full
       rate, on C0's RTL (bench) and final netlist (gate simulation) in C0's sign-off;
       assertion ``bank_enable_is_access`` in every run
   * - C2
     - The plan gave 1.35 pJ per clock edge and 19.8 mW for seven SRAMs. Charged once a
       cycle, seven views draw 9.45 mW, the logic is then 19 mW, and the partition ends
       near 31 mW against its 28.7 mW limit.
     - serious until resolved
     - The views charge 1.345 pJ on the rise and again on the fall, 2.69 mW of internal
       power per macro at 1.0 GHz, which A0's run confirms (19.8 mW of SRAM views,
       12.5 mW added, 8.7 mW of standard cells). The budget of section Revision C0 uses
       this split.
     - power table by group of A0 and C0 from the sign-off runs, in the C0 run record
   * - C3
     - The block limit of 133.5 mW would never bind at the top if the top counted only
       its own cells.
     - not a fault
     - None. The top's workload power counts each partition at its own run's power
       (A0: 190.7 = 4 x 41.0 + 26.7 mW), which leaves 18.7 mW for the top's own cells
       and staging SRAMs with four partitions at their limit.
     - the top's sign-off power figure and the record's split of it
   * - C4
     - If logic power were the total less only the fixed 12.5 mW, the SRAM gates alone
       would cut it by more than half, and the 10% target would show nothing about
       register gating.
     - minor
     - Logic power is the power of the standard cells alone, with every power of the
       macro instances left out.
     - ``make c0-power``: A0's and C0's logic power from the sign-off runs, held to a
       10% cut
   * - C5
     - A fault that holds an SRAM gate open keeps A0's port behaviour, so the released
       benches cannot catch it.
     - minor
     - Each gated SRAM wrapper asserts ``sram_clocked_only_on_access``. The locked
       benches stay unchanged.
     - mutants of C0's RTL in its sign-off; ``make c0-checks-bad`` holds a buffet SRAM's
       gate open and requires the workload run to stop on the assertion
   * - M1
     - ``REVISION`` sets read-data bits 14, 9, 8 and 0 at 0x0C. A decode of eight address
       literals and four OR gates need about eleven cells, more than the five logic cells
       of one group.
     - serious
     - The patch is mapped onto the groups nearest the read-data registers, one or more
       cells from each, and reuses C0's terms: the read enable of the read-data registers
       and the OR of address bits 7 to 4, each read through a spare buffer beside its
       driver. It takes 11 cells from seven groups in the fourth closing run. The top's
       rule puts at least three groups within 20 um of every read-data register.
     - C1 record: the logic difference, the spares used and their distances; spare check
       of the top; sign-off transition check of ``lfe_top_c1``
   * - M2
     - C1 keeps C0's top clock tree and partition, so it inherits C0's two missed clock
       windows, which no metal change can move.
     - serious
     - The windows are measured again on the base with spares. A clock ECO after routing
       at each level, on extracted timing, sizes clock buffers until every sink lies in
       its window, and at the top every partition pin in 110 to 140 ps
       (``flow/eco/clock_sinks.tcl``): tree buffers down in the partition, and at the
       top, where the partition pins are fed by chains of their own from the port
       (``flow/top/partition_clock.tcl``), the chains' buffers either way. Every window
       of C0 passes with it, and C1 and C2 keep them, since their metal changes move no
       insertion.
     - own clock checks of ``lfe_stage_c0`` and ``lfe_top_c0`` on the base; signoff/pending
   * - M3
     - A spare flop has no clock, and joining one to the frozen tree fails the clock-tree
       check of a metal spin, while it takes a third of a group's area.
     - minor
     - The groups hold no flop. A fix that needs a register waits for a new base.
     - spare check of the kinds on both levels
   * - M4
     - Once a spin uses the groups nearest a point, the distance rule can fail there, and
       a metal spin cannot add a group.
     - minor
     - The rule is checked on the base. A metal spin lists the cells that it used.
     - spare check on C0's base; C1 record's list of used spares
   * - M5
     - Spares fixed before repair cannot take the threshold voltage of the logic around
       them.
     - minor
     - All spares are RVT. C1's path has 10 ns on ``clk_reg``.
     - spare check of the kinds; C1's sign-off timing
   * - Q1
     - A 1x1 layer of 16 to 16 channels releases at channel 9, so the next set loads in
       the cycle of channel 15's issue. If the last issue's return to idle wins over the
       load, the set is never issued and the stage hangs after two pixels. This happens
       on every pixel for C_out of 7, 8, 15 and 16.
     - serious
     - The load takes priority in the requantizer's valid state and channel counter,
       and so in the clock-gate enables derived from them. C0's RTL already orders the
       load ahead of the issue, so the logic difference holds only the release compare
       and the pending flag's next state. The bench asserts in every RTL run that no
       set is written before the edge at which the last channel of the previous set is
       read, and lets a load in that cycle pass.
     - C2's rate test at C_out 1, 4, 7, 8, 9, 12, 14, 15 and 16, free and with the down
       link stalled in the tail, on the patched RTL and in the sign-off gate runs;
       ``+test=release``; the assertion ``result_read_before_load`` in every RTL run and
       ``make c2-release-check``, ``c2-release-bad``; sign-off equivalence and timing of
       ``lfe_stage_c2``
   * - Q2
     - The top's bench expects 0x00004301 at 0x0C, so a C2 bench that changed only the
       rate formula could never pass on C2's RTL.
     - minor
     - C2's bench patch changes the rate formula and the expected ``REVISION`` value,
       adds the ``FIGURE cycles_per_pixel_1x1`` line and the new checks, and nothing
       else.
     - ``make c2-bench-bad``: C2's benches on C1's RTL fail at the ``REVISION`` read and
       at the rate test
   * - Q3
     - With C_out = 12 and fast lanes the release comes at channel 8, the next set loads
       six cycles later and channel 0 of it issues a cycle after that, so a pixel takes
       15 cycles, not the 14 of "last word start plus lane latency".
     - minor
     - The specification states max(k^2 x Cin x ceil(C_out / LANES), r + 7) with
       r = max(C_out - 7, w): 7 cycles for C_out 1 to 7, 8 for 8, 15 for 9 to 15 and 16
       for 16.
     - C2's rate test against that formula
   * - Q4
     - If C2 kept the spares out of equivalence by name, the spares that now form the
       release would be cut out and the proof would fail, or pass without proving them.
     - minor
     - No configuration names a spare. The unused spares drive no load, so they lie in
       no compared cone, and every spare that C2 wires is part of the next state of
       ``result_pending`` or of a read-data register, which the sign-off proof compares
       with the synthesized patched RTL.
     - sign-off equivalence of ``lfe_stage_c2`` and ``lfe_top_c2``; in a development run
       it failed on ``result_pending`` with a first patch that read a net whose function
       the layout's repairs had moved (``runs/c2.rst``)

The partition area, the port budgets against registered ports and the IR-drop split
were recomputed and needed no change.
