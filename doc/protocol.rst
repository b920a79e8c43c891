Buffet and credit protocol
==========================

Each stage reads its layer's input from a line buffet, a circular store of 768 words in
six single-port SRAM banks of 128 words. The producer of the stage (stage i-1, or the
input staging logic for stage 0) fills the buffet one word at a time. ``window_seq`` reads
words by their offset from the head and releases them with a shrink, and every shrink
returns its words to the producer as credits. A producer sends a word only while it holds
a credit, so it can never fill more than the capacity C that the window controller
programmed. The ports, the capacity formula and the registers of the credit loop are
given in the Interfaces and registers chapter.

Normal operation
----------------

Operations
~~~~~~~~~~

``buffet_ctrl`` keeps the head, the tail and the occupancy, and checks every operation
against their values at the start of the cycle. A fill, a read and a shrink can all be
requested in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 26 18

   * - operation
     - requested by
     - performed when
     - stalls ``window_seq`` when
     - error when
   * - fill
     - ``up_data`` input register
     - occupancy < C
     - never
     - occupancy = C
   * - read at offset o
     - ``window_seq``
     - o < occupancy
     - o >= occupancy, or its bank is taken by a write from a full write buffer
     - o >= C
   * - shrink of n words
     - ``window_seq``
     - n <= occupancy
     - n > occupancy, or a read issued with it stalls
     - n > C

A read and a shrink issued in the same cycle are performed together or stall together.
The read addresses the word before the shrink of that cycle moves the head. A fill that
arrives in the cycle of a shrink is checked against the occupancy before the shrink. It
cannot fail, because every word in flight was sent against a credit, so the occupancy is
below C whenever a word arrives.

An error sets ``sts_error`` and stops the stage. It can only come from a wrong capacity or
a design fault.

Shrink schedule
~~~~~~~~~~~~~~~

After each output pixel ``window_seq`` shrinks the buffet so that the head points at the
first word of the next window. Within a row this is one shrink. At the end of a row it
releases the rest of the row from the head first and then whole rows, one shrink for each.
For a layer of kernel k, stride s, input width W and rows H, output width W_out and P words
per pixel, the shrinks are as follows, where y is the index of the last output row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - after the output pixel
     - shrinks, in order
   * - that is not the last of its row
     - s x P words
   * - that ends a row, except the last row
     - (W - (W_out - 1) x s) x P words, then s - 1 shrinks of W x P words
   * - that ends the strip
     - (W - (W_out - 1) x s) x P words, then H - y x s - 1 shrinks of W x P words

Each shrink is one count on ``up_credit``, so no count exceeds one row, which is at most
128 words. The shrinks at the end of a strip also release the rows and columns that no
window reads, and a stage ends every strip with its buffet empty.

Capacity
~~~~~~~~

Because a legal layer has k <= W, the capacity formula always gives exactly k rows of
W x P words for stride 1 and k + 1 rows for stride 2. The largest capacity is six rows of
128 words for a 5x5 stride-2 layer of 9 or 10 channels on 64 pixels, which is exactly 768.
The limit of 768 therefore never cuts a capacity, and the span check never refuses a layer
that passes the other checks.

No shrink is larger than one row, and C holds at least one row, so every shrink fits in
C. The rounding to whole rows only gives run-ahead. It would also be needed if a row
change were released in a single shrink, because at stride 2 such a shrink exceeds the
span S by up to P words (132 words against a span of 130 for a 1x1 stride-2 layer of 16
channels on 64 pixels), which a capacity equal to the span could not serve (case 2).

The 5x5 layer of 9 or 10 channels on 64 pixels has a span of 522 words and a capacity of
640, so the producer runs 118 words ahead of the window, less than a row of 128.

Credit loop
~~~~~~~~~~~

The credit loop is registered as the Interfaces and registers chapter states, so a
shrink accepted in cycle t is in the producer's ``dn_credit`` input register in cycle
t + 3 and in the credit counter, where the fill decision uses it, in cycle t + 4. In the
cycle in which the input register holds a count, the counter takes both that count and
the decrement for a word sent in the same cycle (case 6).

On every link and at every clock edge, the counter, the counts in the three credit
registers, the words in the three data registers and the occupancy add up to C.

Write buffer and banks
~~~~~~~~~~~~~~~~~~~~~~

A fill enters the two-word write buffer in the cycle in which it arrives and counts in the
occupancy from then on. The buffer writes one word per cycle, always its oldest, in a cycle
in which no read takes that word's bank. A read of a word that is still in the buffer is
served from the buffer and leaves its bank free (case 5). A read of the bank that the
oldest buffered word needs takes the bank, unless the buffer holds two words, in which case
the write takes the bank and the read waits one cycle (case 4). A word can therefore never
arrive at a full buffer. At most one buffered word matches a read address.

The pointers wrap at 768. The occupancy is a counter of its own, because a capacity of 768
fills the store and head then equals tail both when it is empty and when it is full.

Strips
~~~~~~

Each strip starts all stages in the same cycle, and the start reloads every credit counter
with the capacity of its consumer. A stage reports done when its window has finished, its
buffet is empty and its down-link counter equals ``cfg_credit``, and the next strip starts
only when every stage reports done. By the equation above, a full counter means that no
word and no credit is in flight on that link. A counter reloaded earlier gains credits
twice (case 1).

The start also clears the head, the tail, the occupancy and the write buffer. Because a
stage is done only with its buffet empty, the only words this can drop are words that were
read from the write buffer and shrunk before they reached their bank.

Model checking
--------------

Two Murphi models check the protocol at reduced sizes. They are run with rumur and are
kept in the ``model`` directory.

Message model
~~~~~~~~~~~~~

``buffet_msg.m`` has a source, a middle stage and a last stage, joined by two links. Link 1
runs from the source to the middle stage's buffet and link 2 from the middle stage to the
last stage's buffet. Fills and credits are messages in order-preserving channels with any
delay. Each window sequencer reads its window word by word, shrinks by the schedule above,
and the middle stage then sends its output pixel on link 2 as its credits allow. A message
that the receiving state does not expect is an error (a fill with the buffet at capacity, a
fill past the end of the strip, a credit that would lift the counter above C). Two strips
are run, the second started by reloading the counters.

The start state picks one of four configurations, so one run checks them all.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 10 22

   * - config
     - middle stage (k, s, W x H, P)
     - last stage (k, s, W x H, P)
     - C1, C2
     - purpose
   * - 0
     - 1, 1, 3 x 5, 1
     - 3, 2, 3 x 5, 1
     - 3, 12
     - stride-2 window after a 1x1 layer
   * - 1
     - 3, 1, 3 x 6, 1
     - 1, 2, 1 x 4, 2
     - 9, 4
     - 1x1 stride 2 after a 3x3 layer, a shrink of a row not yet filled
   * - 2
     - 3, 1, 4 x 4, 1
     - 1, 1, 2 x 2, 1
     - 12, 2
     - largest span, 11 words in 12, less than a row of run-ahead
   * - 3
     - 1, 1, 2 x 4, 1
     - 1, 2, 2 x 4, 2
     - 2, 8
     - stride-2 row change larger than the span

Pipeline model
~~~~~~~~~~~~~~

``buffet_pipe.m`` follows one link and the consumer's ``buffet_ctrl`` cycle by cycle, with
one rule per clock edge. It holds the producer's credit counter and output register, the
link registers for data and credit, the consumer's input register and shrink register, the
head, tail and occupancy, the two-word write buffer and six single-port banks. It has only
the stalls and the bypass stated above. In every cycle the producer may hold back a word
and ``window_seq`` may wait, to stand for stalls upstream, in the lanes or on the down
link, and ``window_seq`` may issue the shrink of a window with its last read. Two strips are
run.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 48

   * - config
     - layer (k, s, W x H, P)
     - C
     - purpose
   * - 0
     - 1, 1, 4 x 4, 1
     - 4
     - fills at full rate, one read per word
   * - 1
     - 3, 1, 4 x 4, 1
     - 12
     - largest span
   * - 2
     - 1, 2, 2 x 3, 2
     - 8
     - shrink of a row not yet filled
   * - 3
     - 3, 2, 3 x 5, 2
     - 24
     - capacity equal to the store, head equals tail when full

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - property
     - message model
     - pipeline model
   * - ownership
     - a fill into a word that is not yet shrunk is an error
     - a bank write over a word that is not yet shrunk is an error
   * - data
     - every read returns the word filled at that offset in this strip
     - the same, from the bank or the write buffer
   * - order
     - fills arrive in strip order
     - fills arrive in strip order
   * - credits
     - an invariant, counter + credits in flight + words in flight + occupancy = C on
       each link
     - the same equation over the registers
   * - lost fill
     - a fill with the buffet at capacity is an error
     - the same, and a word arriving at a full write buffer is an error
   * - requests never served
     - a read or shrink beyond C is an error
     - the same
   * - deadlock
     - a liveness property, from every reachable state the second strip can complete
     - the same, with the write buffer empty

Findings
--------

With the rules of this chapter, neither model finds an error or a state from which the run
cannot complete, in any of its configurations. The counterexamples below were found by
turning one rule off with a switch constant in the model. Each is a case for the
testbench. Cycle numbers count from the first cycle after the start of the strip, and
the scaled banks of the pipeline model hold 4 words, so words 0 to 4 share bank 0 as they
would share a bank of 128 words.

Case 1. Start with credits in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``EARLY_RESTART`` in the message model lets the next strip start when every window
has finished and every word has been sent, without waiting for the credits. In
configuration 3, the last stage's two final shrinks of 4 words each are still on their way
when the counters are reloaded, and the counter of link 2 is reloaded to 8. The model
reports the broken credit equation at the start. The late credits then lift the counter to
16 for a buffet of 8 words, and the producer can send 8 words more than the buffet takes.
The rule is that the next strip starts only when every stage reports done, with its
down-link counter equal to ``cfg_credit`` and its buffet empty. The testbench checks at
every ``ctl_start`` after the first that each stage's credit counter equals its
``cfg_credit`` and that no count is held in a shrink, link or input register. The layers
of that run should end their strips with large shrinks, as a 3x3 layer does with three
pixels and then two whole rows.

Case 2. Capacity equal to the span
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``SPLIT_SHRINKS`` set to false releases a row change in a single shrink, and
``ROUND_TO_ROWS`` set to false makes C equal to the span. In configuration 3 the last stage
runs a 1x1 stride-2 layer on a width of 2 pixels of 2 words, with a span of 6 words. Its
first row change shrinks 8 words, which is more than C, and the stage stops on a shrink
beyond capacity. Either rule alone prevents it. The message model with ``ROUND_TO_ROWS``
set to false and the shrinks split was run once by hand and found no error in 56,260
states. The testbench runs a 1x1 stride-2 layer of 16 channels on 64 pixels and checks that
``up_credit`` carries 4 and then 128 at every row change, with no error.

Case 3. Capacity below the span
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switches ``CAPACITY_SHORT`` = 1 and ``STALL_BEYOND_CAPACITY`` make every capacity one word
short and let a read or shrink beyond C stall instead of raising an error. In
configuration 1 the middle stage's 3x3 window on a width of 3 has a span of 9 words but C
is 8. The source stops after 8 words for want of credit, the window holds every word it
has read, and its last read at offset 8 waits forever, so the chain hangs with no error
shown. With the error check in place the stage stops on a read beyond capacity, which is
why a request beyond C is an error and not a stall. The testbench drives one stage with
``cfg_capacity`` one word below the span of its layer and checks that ``sts_error`` is set
at the first read beyond it.

Case 4. Read wins over a full write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``WRITE_WINS`` set to false lets a read always take the bank. In configuration 1 of
the pipeline model the producer sends words 0 to 4 in cycles 1 to 5, and they reach the
buffet in cycles 4 to 8. Words 0 and 1 are written in cycles 5 and 6. ``window_seq`` reads
word 0 in cycle 7 and word 1 in cycle 8, both from bank 0, so word 2 cannot be written in
either cycle. Word 3 fills the buffer in cycle 7 and word 4 arrives at a full buffer in
cycle 8 and is lost. With the rule, word 2 is written in cycle 8 and the read of word 1
waits until cycle 9. The testbench feeds a 1x1 layer at full rate from the start of a
strip and asserts that the write buffer never holds more than two words, that no fill is
lost, and that no bank sees a read and a write in one cycle. In the RTL two reads of one
bank are at least 8 cycles apart, and the buffer stays full between them while fills
arrive every cycle, so the second read meets a full buffer.

Case 5. Read of a buffered word from the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``BYPASS`` set to false sends every read to the bank. In configuration 0 word 0
is sent in cycle 1 and enters the write buffer in cycle 4, and ``window_seq`` reads it in
cycle 5, when the read takes bank 0 before the buffer writes it. The read returns the old
contents of the bank. The rule is that a read of a buffered word is served from the
buffer. The testbench reads the first word of a strip in the cycle after it arrives and
checks the data.

Case 6. Credit dropped by a send in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``SEND_DROPS_CREDIT`` makes the counter ignore an arriving count in a cycle in
which the producer sends a word. In configuration 0 word 0 is sent in cycle 1, reaches the
buffer in cycle 4 and is read and shrunk from the buffer in cycle 5. Its credit is in the
producer's input register in cycle 8, when the producer sends word 1, and the counter
goes from 3 to 2 instead of staying at 3. One credit is lost for good, and a stage that
loses C credits hangs. The rule is that the counter adds the count and subtracts the sent
word in the same cycle. The testbench asserts the credit equation of each link at every
clock edge while the producer sends back to back and the consumer shrinks.

Decisions
---------

The models needed these choices, which the RTL must follow or the models must be rerun.

* A read and a shrink issued together are one request, performed or stalled as a whole.
  ``window_seq`` never issues them together, but the pipeline model allows it.
* ``window_seq`` shrinks by the schedule above, at most one row per shrink, and ends every
  strip with the buffet empty.
* The write buffer writes in fill order, one word per cycle, and a read served from it
  does not use a bank.
* Fills, reads and shrinks are checked against the pointers at the start of the cycle. A
  word is readable from the cycle after it arrives.
* A credit is a count in one cycle. Counts are never merged or split on the way.
* The start of a strip reloads the counters and clears the buffet pointers and the write
  buffer.
* Words already shrunk may still be in the write buffer when a stage reports done.
* When two buffered words match a read address, either may serve it, because the pipeline
  model shows that this never happens.
* The pointers wrap at the size of the store and the occupancy is a separate counter.

What the models leave out
-------------------------

The message model has no timing. Its channels have any delay, so it covers every
latency of the credit and data paths, but it has no banks and no write buffer. It has
three stages instead of four and no output staging memory, the source always has words
to send, and the start of a strip is one atomic step for all stages. Widths are 1 to 4
pixels and kernels 1 and 3. The 5x5 layer appears only in its scaled form,
configuration 2, whose capacity is a whole number of rows with less than a row of
run-ahead.

The pipeline model has one link and one buffet. The producer's data and the lanes are not
modelled, and ``window_seq`` may read in any cycle, which allows more bank conflicts than
the RTL, where a bank is read at most once in 8 cycles. The start of a strip happens
between two clock edges. Neither model has resets, the weight store, or the behaviour
after an error, since each model stops at its first error. Data words are tags that
name the strip and the word.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - quantity
     - design
     - message model
     - pipeline model
   * - buffet store
     - 768 words, six banks of 128
     - up to 12 words
     - 24 words, six banks of 4
   * - write buffer
     - 2 words
     - none
     - 2 words
   * - credit path
     - 4 registers
     - channel, any delay
     - 4 registers
   * - data path
     - 3 registers
     - channel, any delay
     - 3 registers
   * - width, words per pixel
     - up to 64, 1 or 2
     - 1 to 4, 1 or 2
     - 2 to 4, 1 or 2
   * - kernels, strides
     - 1, 3, 5 and 1, 2
     - 1, 3 and 1, 2
     - 1, 3 and 1, 2
   * - links, strips
     - 5, ``COUNT``
     - 2, 2
     - 1, 2

Runs
----

``make -C model`` generates each verifier with rumur under ``build/model``, compiles it with
``cc -O2 -mcx16`` and runs it. The two models run with 4 threads and must report no error.
The six cases run with one thread, so that the trace is the same on every run, and must
stop on their own error. Any other outcome, a time-out after 300 s included, fails the
make. The rumur flags are ``--deadlock-detection off``, because the liveness property
detects a stuck state as well, and ``--colour off``. The figures below are from rumur
v2025.02.02 on this project's build machine, where the whole ``make -C model`` takes about
40 s, most of it in compiling the eight verifiers.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 10 26

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``buffet_msg``
     - 177,676
     - 707,472
     - 7 to 8 s
     - no error
   * - ``buffet_pipe``
     - 34,918
     - 209,512
     - 1 s
     - no error
   * - case 1, ``early_restart``
     - 52,027
     - 195,123
     - 2 to 3 s
     - invariant "credits conserved" failed
   * - case 2, ``span_capacity``
     - 288
     - 550
     - 0 s
     - shrink beyond capacity
   * - case 3, ``stall_beyond_capacity``
     - 65,047
     - 235,107
     - 4 to 5 s
     - liveness property "run completes" violated
   * - case 4, ``read_wins``
     - 985
     - 3,811
     - 0 s
     - fill arrived at a full write buffer
   * - case 5, ``no_bypass``
     - 65
     - 193
     - 0 s
     - read of a free word
   * - case 6, ``send_drops_credit``
     - 803
     - 2,776
     - 0 s
     - invariant "credits conserved" failed

A single run is ``make -C model run-buffet_msg`` or ``make -C model case-read_wins``, and
the traces are in ``build/model/case_*.log``. No full-size model was run, and the
capacity and shrink bounds above at full size rest on the derivation in Capacity.
