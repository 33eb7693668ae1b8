Chimaera-ECC interface
======================

Chimaera-ECC takes codewords on the west channel port, sends the corrected payload on the east payload
port and one status word per codeword on the north status port. A register port on its own clock sets
the decoder and starts memory BIST. This document gives what you see at the ports and registers. The
decoding algorithm, clocks and resets are described in the document "Chimaera-ECC specification".


Ports
-----

The top module is ``chimaera_ecc`` with the parameter ``LANES`` (128 or 64).

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - decoder clock, 7.0 ns
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 20 ns, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     -
     - decoder reset, asserted low asynchronously, released in core_clk
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, asserted low asynchronously, released in reg_clk
   * - ``ch_data``
     - in
     - 64
     - core_clk
     - channel beat
   * - ``ch_valid``
     - in
     - 1
     - core_clk
     - channel beat valid
   * - ``ch_last``
     - in
     - 1
     - core_clk
     - last beat of a frame
   * - ``ch_ready``
     - out
     - 1
     - core_clk
     - channel beat accepted when high with ch_valid, from a flop at the pin
   * - ``pl_data``
     - out
     - 64
     - core_clk
     - payload beat, from flops at the pins
   * - ``pl_valid``
     - out
     - 1
     - core_clk
     - payload beat valid
   * - ``pl_last``
     - out
     - 1
     - core_clk
     - last payload beat (beat 122) of a codeword
   * - ``pl_ready``
     - in
     - 1
     - core_clk
     - payload beat taken
   * - ``st_word``
     - out
     - 32
     - core_clk
     - status word
   * - ``st_valid``
     - out
     - 1
     - core_clk
     - status word valid
   * - ``st_ready``
     - in
     - 1
     - core_clk
     - status word taken
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, level
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - byte address, word aligned
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access done, level
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while reg_ack is high
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 10 ns, test only
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, static
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, chain k in group k / 4
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, tied low before the chains are stitched
   * - ``mbist_done``
     - out
     - 1
     - core_clk
     - high from the end of a BIST run until the next start
   * - ``mbist_fail``
     - out
     - 1
     - core_clk
     - OR of the macro fail flags of the last run

Every output comes from a flop clocked by the clock in its row, except st_word[11:8], which are
constant 0, and scan_out, which is tied low in the RTL and comes from the last flop of its chain once
the flow has stitched the chains.

Hold test_mode and scan_en low in functional operation. With test_mode high and scan_en low (capture
mode) every group runs on core_clk and reg_clk through its open gate, the reset ports act directly, and
the decoder behaves exactly as in functional operation, except that a core reset does not clear reg_ack
(see Resets). Change test_mode only while both resets are asserted.


Streams
-------

The channel, payload and status ports use valid/ready. A transfer takes place on a rising core_clk edge
at which valid and ready are both high. Once a sender raises valid it holds valid and the data stable
until the transfer. The block obeys this on pl_* and st_*, and you must obey it on ch_*. Ready may rise
and fall in any cycle, and the block never waits for ready before it raises valid.

Channel input
~~~~~~~~~~~~~

A codeword arrives as a frame of 144 beats, beat b carrying codeword bits 64b to 64b + 63 (bit i of
ch_data is codeword bit 64b + i). ch_last marks the last beat of a frame, beat 143. Frames follow each
other with no gap required. ch_ready falls when the skid buffer fills, which happens while both banks
are busy with earlier codewords, when the payload or status port is held back long enough, and when BIST
drains the datapath.

A frame ends at the beat with ch_last or at beat 143, whichever comes first.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Frame
     - Outcome
   * - 144 beats, ch_last on beat 143
     - decoded, 123 payload beats and one status word
   * - ch_last on beat n < 143 (short frame)
     - frame error after beat n, the next beat starts a new frame
   * - beat 143 without ch_last (long frame)
     - frame error after beat 143, then every beat up to and including the next one with ch_last is
       accepted and dropped, and the beat after it starts a new frame

A frame-error codeword is not decoded. It gives no payload, and its status word has frame_error set and
every other field zero. Its status word keeps its place in codeword order, and the codewords before and
after it are not affected.

Payload output
~~~~~~~~~~~~~~

Every decoded codeword gives exactly 123 payload beats, success or not. Beat n carries payload bits 64n to
64n + 63. Payload bit 980k + q is bit q of BCH word k. Beat 122 carries payload bits 7,808 to 7,839 in
bits 31 to 0 with bits 63 to 32 zero, and pl_last is high on it and on no other beat. Payloads leave in
codeword order.

Status output
~~~~~~~~~~~~~

Every frame gives exactly one status word, decoded or frame error, in codeword order. The status port and
the payload port have their own ready inputs. A codeword's status word can leave before, during or after
its payload beats, and you should match them by their order in each stream.

Up to three status words can wait for st_ready inside the block, one at the port and two in a queue. A
codeword's payload is sent only after its status word has joined them. While st_ready is held low, the
payload port therefore stops once three status words are waiting, and the payload of a codeword never
leaves while more than two status words ahead of it are unsent.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - 31
     - success
     - 1 when the codeword converged, or a BCH round left the LDPC syndrome zero with every BCH word zero
       or corrected
   * - 30
     - frame_error
     - 1 for a frame error, with every other field 0
   * - 29:24
     - iterations
     - array iterations run for this codeword, resumed ones included, saturating at 63
   * - 23:16
     - corrected
     - bits corrected by BCH rounds, over all rounds, saturating at 255
   * - 15:12
     - rounds
     - BCH rounds run, saturating at 15. Every stall starts a round and counts, even one in which no BCH
       word has a nonzero syndrome
   * - 11:8
     - (zero)
     - 0
   * - 7:0
     - uncorrectable
     - bit k set when the locator of BCH word k was rejected in the last round that ran, all 0 when no
       round ran

A codeword with no errors gives 0x81000000 (success, one iteration).


Register port
-------------

The register port is a four-phase handshake in reg_clk:

#. You set reg_we, reg_addr and, for a write, reg_wdata, and raise reg_req. Hold all four stable until
   reg_ack rises.
#. The block performs the access in the core_clk domain and raises reg_ack. For a read, reg_rdata is
   valid from the cycle reg_ack rises until reg_req falls. For a write, reg_rdata reads 0.
#. You drop reg_req.
#. The block drops reg_ack at the first rising reg_clk edge at which reg_req is low. You may raise
   reg_req for the next access once reg_ack is low.

With neither domain in reset, reg_ack rises within 10 reg_clk cycles of reg_req. A domain is in reset
from the fall of its reset port until the synchronized release has reached both sides. For a request
raised during a reset or held through one, the cycles count from the release of the last reset port,
and reg_ack rises within 11 reg_clk cycles of it, allowing one synchronizer to resolve late. In
simulation, where every synchronizer resolves at once, it takes exactly 10 cycles when reg_rst_n is
released last. A read samples the
register in one core_clk cycle between the rise of reg_req and the rise of reg_ack. A write is performed
in one such cycle: the same cycle in which a read would be sampled whose reg_req rose at the same point of
the reg_clk and core_clk cycles, since reads and writes take the same path through the handshake.
Exactly one access is performed for each request, except where a reset interrupts it
(see `Resets`_).

Registers
~~~~~~~~~

Registers live in the core_clk domain. Addresses not listed, including those that are not a multiple
of 4, read 0 and ignore writes. Writes to read-only registers and bits are ignored. Bits outside the
listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 58

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONFIG
     - RO
     -
     - [7:0] LANES, [15:8] 72 (block columns), [31:16] 0
   * - 0x04
     - FLIP_THRESHOLD
     - RW
     - 2
     - [2:0] flip threshold. 0 acts as 1, and 4 to 7 never flip
   * - 0x08
     - ITER_LIMIT
     - RW
     - 16
     - [5:0] iteration limit. 0 acts as 1
   * - 0x0C
     - CONTROL
     - W
     - 0
     - [0] write 1 to request memory BIST. Reads 0
   * - 0x10
     - BIST_STATUS
     - RO
     - 0
     - [0] busy (drain or march running), [1] done, [2] fail
   * - 0x14
     - BIST_FAIL
     - RO
     - 0
     - [13:0] fail flag of each macro of the last run: bits 0 to 3 hd0 macros 0 to 3, bits 4 to 7 hd1
       macros 0 to 3, bits 8 to 11 pin macros 0 to 3, bits 12 and 13 payload macros 0 and 1
   * - 0x18
     - CODEWORDS
     - RW
     - 0
     - [31:0] status words sent (st_valid and st_ready), frame errors included, wrapping. A write
       of any value clears it
   * - 0x1C
     - FAILURES
     - RW
     - 0
     - [31:0] status words sent with success = 0, frame errors included, wrapping. A write of any
       value clears it

From release 1.1, a write of any value to CODEWORDS or FAILURES sets that counter to 0 and leaves the
other one unchanged. The core performs the write in one core_clk cycle after reg_req rises and before
reg_ack rises. A status word sent in that cycle is counted after the clear, so no word is lost and the
counter then reads 1 (FAILURES only if that word has success = 0). Release 1.0 ignores writes to both
counters, which then keep counting.

A codeword decodes with the threshold and limit that the registers held when it started decoding. It
starts decoding after its last beat is loaded and the codeword before it has finished. A write never
changes the codeword that is decoding. Every codeword that starts after reg_ack of the write has risen
uses the new value, and one that starts while the write is in flight uses the old or the new value. To
give a stream a defined setting, write the registers while no frame is in the block.


Memory BIST
-----------

You start memory BIST by writing 1 to CONTROL bit 0. BIST_STATUS.busy rises, and the block drains:

#. ch_ready falls after the next beat with ch_last (including the dropped tail of a long frame), or at
   once when no frame is open. No beat of a new frame is accepted from the time reg_ack of the CONTROL
   write rises until the run has ended.
#. Every codeword accepted before that leaves the block, with its payload on the payload port and its
   status word on the status port. The drain waits for pl_ready and st_ready as long as they are held
   low, and for the ch_last of an open frame as long as it does not come.
#. The march runs on all 14 macros.
#. The fail flags are captured in BIST_FAIL, BIST_STATUS.done and mbist_done rise, BIST_STATUS.fail and
   mbist_fail show their OR, and busy falls. mbist_done and mbist_fail change at the same core_clk edge
   as BIST_STATUS.done and fail.
#. The decoder restarts with empty banks, and ch_ready rises in the core_clk cycle after mbist_done
   rises.

done and fail stay until the next BIST start. A CONTROL write while busy is high is ignored. The
registers and counters keep their values across a run. The first codeword after a run decodes exactly
as after reset, because every pin flag is cleared during each codeword's first iteration.


Resets
------

Each reset must be held low for at least 100 ns. Both resets assert asynchronously. core_rst_n releases
through two core_clk stages, and reaches reg_ack through two reg_clk stages after that. reg_rst_n
releases through two reg_clk stages. In test mode the reset ports act directly. After power-up, hold reg_req low, with reg_clk
running, until both resets have been released.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - core_rst_n asserted
     - reg_rst_n asserted
   * - ``ch_ready``
     - low during the reset. A frame that was open is lost, and the first beat accepted after the reset
       is beat 0 of a new frame
     - not affected
   * - ``pl_valid``, ``pl_data``, ``pl_last``
     - pl_valid low during the reset. Payloads not yet sent are lost
     - not affected
   * - ``st_valid``, ``st_word``
     - st_valid low during the reset. Status words not yet sent are lost
     - not affected
   * - ``reg_ack``
     - low from the fall of core_rst_n, without waiting for a clock edge, until the synchronized
       release reaches reg_clk. In test mode a core reset does not clear reg_ack, which falls when
       reg_req falls
     - low from the fall of reg_rst_n, without waiting for a clock edge, until the synchronized
       release reaches core_clk
   * - ``reg_rdata``
     - not cleared. It may take the read word of an access that the core performed just before the
       reset
     - 0 after the reset
   * - registers
     - every register and counter to its reset value, a BIST run aborted
     - keep their values
   * - ``mbist_done``, ``mbist_fail``
     - low
     - not affected

No port accepts a transfer while the logic behind it is in reset. A reset of one domain alone never
causes an access that you did not request:

* An access whose reg_req is still high when a core_rst_n pulse ends is performed after the reset and
  then acknowledged. The reset undid whatever the interrupted attempt had written, so the access takes
  effect once.
* An access whose reg_req is still high when a reg_rst_n pulse ends is issued again after the reset. A
  write may then be performed twice with the same data. This has the same effect as once, with two
  exceptions. A second CONTROL write is ignored while BIST is busy. From release 1.1, a second write to
  CODEWORDS or FAILURES clears the counter again, so status words counted between the two writes are
  lost from it. A read has no side effect.
* An access whose reg_req falls during a reset is either performed once or not at all, and is never
  acknowledged.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Register write while a codeword decodes
     - The decoding codeword keeps its copies. The value applies from the next codeword that starts (see
       `Registers`_)
   * - Counter read in the cycle a status word is sent
     - The read returns the count before that transfer
   * - Counter write in the cycle a status word is sent (release 1.1)
     - The counter is cleared and the word is then counted: CODEWORDS reads 1 afterwards, and FAILURES
       reads 1 if the word has success = 0 and 0 otherwise. The other counter counts the word as usual.
       Release 1.0 ignores the write
   * - BIST_STATUS read in the cycle a run starts or ends
     - The read returns the value before the change. During a run every read returns busy (0x1) until the
       first read that returns done, and no read returns busy and done together
   * - CONTROL write during traffic
     - Drain, then BIST, then a restart with empty banks (see `Memory BIST`_). No accepted codeword is
       lost or changed, and no beat is accepted during BIST
   * - CONTROL write while pl_ready or st_ready is held low
     - The drain waits for the held port, and the march starts once every accepted codeword has left (see
       `Memory BIST`_)
   * - CONTROL write while BIST is busy
     - Ignored
   * - FLIP_THRESHOLD or ITER_LIMIT write while BIST is busy
     - Performed at once. The first codeword after the run decodes with the new value
   * - Load and unload on one bank
     - The load never writes a column of the bank before the unload has read it. The load stalls instead,
       and ch_ready falls when the skid buffer fills
   * - pl_ready or st_ready held low
     - The unload or the status FIFO stops, then the decoder, then the load, and ch_ready falls. Nothing is
       lost or reordered. A held st_ready also stops the payload port once three status words wait (see
       `Status output`_)
   * - pl_ready and st_ready held low together
     - Both ports keep pl_valid and st_valid high with their data stable, the decoder and the load stop,
       and ch_ready falls. Each port resumes when its own ready rises, in either order, and nothing is lost
       or reordered
   * - Two BCH corrections in one column
     - Order-free. Both bits are corrected and pinned
   * - Both Chien units locate a bit in one cycle
     - Unit 0 takes the issue slot, unless unit 1 lost it in the previous cycle. The loser holds its
       bit for exactly one cycle without stepping and wins in the next cycle. The result does not depend
       on the order
   * - A frame error between good codewords
     - Its status word takes its place in codeword order with no payload. The good codewords' payloads
       and status words are not affected
   * - A reset of one domain during an access, during traffic or while pl_ready and st_ready are held low
     - See `Resets`_
   * - reg_rst_n during memory BIST
     - The run goes on and ends as it would without the reset. A CONTROL write that is issued again after
       the reset is ignored, because busy is still high
   * - core_rst_n during memory BIST
     - The run is aborted. BIST_STATUS and BIST_FAIL read 0, mbist_done and mbist_fail stay low, and no run
       starts until CONTROL is written again


Verification
------------

Test vectors
~~~~~~~~~~~~

``model/gen_cases.py`` writes the vectors in ``tests/cases/`` with fixed seeds, and ``model/selftest.py``
replays them through the model. For each set NAME and LANES value L (128 or 64) there are five files
in ``$readmemh`` format:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``NAME_lanesL.beats.hex``
     - one line per input beat, 17 hex digits {3'b0, ch_last, ch_data[63:0]}
   * - ``NAME_lanesL.count.hex``
     - 4 lines of 8 hex digits: input beats, codewords decoded (frame errors excluded, so payload beats
       are 123 times this), expected payload beats, expected status words (one per frame)
   * - ``NAME_lanesL.config.hex``
     - 2 lines of 8 hex digits: flip threshold and iteration limit to write before the first beat
   * - ``NAME_lanesL.payload.hex``
     - expected payload beats, 17 hex digits {3'b0, pl_last, pl_data[63:0]}
   * - ``NAME_lanesL.status.hex``
     - expected status words, 8 hex digits, in codeword order

Run each set from reset, after writing both configuration registers. Feed the beats in order with
ch_valid, with or without gaps, and compare the payload and status streams in order. A set's results do
not depend on the timing of ch_valid, pl_ready or st_ready.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 72

   * - Set
     - Frames
     - Threshold, limit
     - Content
   * - workload
     - 24
     - 2, 16
     - each converges in exactly four iterations with no BCH round (status 0x84000000), for the
       throughput run
   * - clean
     - 3
     - 2, 16
     - no errors
   * - ldpc
     - 8
     - 2, 16
     - random errors corrected by the array alone in 1 to 5 iterations
   * - bch
     - 8
     - 3, 16
     - errors held by pairs that share a check (count 2 below threshold 3), so at least one BCH round is
       needed. Codeword 0 corrects column 9 lane 40. Codeword 1 corrects column 9 lane 77 while the
       array flips lane 40 of column 9 in iteration 1. Codeword 2 corrects lanes 40 and 77 of column 9 in
       one round. Then four corrections in one word, corrections in four words, a codeword that converges
       in the array after its round, and two mixed codewords
   * - fail
     - 4
     - 2, 8
     - 18 to 60 random errors, each ends in failure with 4 to 8 uncorrectable flags
   * - dr1
     - 3
     - 4, 2
     - BCH words with 5 or 6 errors whose degree-4 locator has 1 to 3 roots in range, beside words with
       up to 4 errors. The rejected words must leave the block exactly as received
   * - dr6
     - 4
     - 2, 1
     - two codewords that converge and two that stall at the limit and succeed in their BCH round, each
       with its last flips in block column 71 on two checks of a column-0 bit, so that a step issued
       after the decision would flip that bit
   * - r2_1
     - 2
     - 4, 1
     - a BCH word with 5 errors whose locator is accepted with four wrong roots. The status must not
       show success. Then a clean codeword
   * - r2_3
     - 1
     - 3, 6
     - a false acceptance pins four wrong bits, the array later removes the other errors, and a later
       round locates exactly the pinned bits and must reject them
   * - frame
     - 8
     - 2, 16
     - good codewords with a short frame (100 beats), a long frame (150 beats), a 1-beat frame, a
       143-beat frame and a 145-beat frame between them
   * - locate
     - 2
     - 4, 1
     - one error in BCH word 0, at position 19 (Chien step 2) and at position 978 (Chien step 122). Each
       codeword needs one round with one correction by Chien unit 0
   * - slot
     - 2
     - 4, 1
     - four errors in Chien step 60 of word 0 (unit 0) and two in word 1 (unit 1), at steps 12 and 120 in
       codeword 0 and at steps 20 and 120 in codeword 1. In codeword 0 the first correction of unit 1
       meets the first of the four corrections of unit 0
   * - pins
     - 6
     - 3, 6
     - false acceptances as in r2_3, one word in each codeword among words 1 to 7, with their stuck
       partners in other words, so that round 1 has three to six words and every later round locates
       the pinned bits again and must reject them

Bench runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - the workload set back to back with pl_ready and st_ready high. It prints ``FIGURE
       cycles_per_codeword N`` (mean interval between accepted codewords) and ``FIGURE lanes N`` (CONFIG
       bits 7:0)
   * - decode
     - the clean, ldpc, fail and r2_1 sets
   * - bch
     - the bch, r2_3, pins and lookup sets, then each codeword of the locate and slot sets alone from an idle
       block, with the cycles from its last beat to its status word. The status word of locate codeword 1
       must come exactly 120 cycles after that of codeword 0, one cycle for each Chien step between the
       two corrections, because the locate pass ends with its last correction. The status word of slot
       codeword 0 must come exactly one cycle after that of codeword 1, because unit 1 loses the issue
       slot once and wins it in the next cycle
   * - dr1
     - the dr1 set
   * - dr5
     - codewords 0 to 2 of the bch set back to back, and the first codeword after memory BIST
   * - dr6
     - the dr6 set
   * - frame
     - the frame set
   * - backpressure
     - any set with random ch_valid gaps and random pl_ready and st_ready
   * - registers
     - every register, writes during decoding, counter reads during traffic, and from release 1.1 the
       counter clears (see `Counter clears`_)
   * - resets
     - each reset alone in mid-traffic and at each phase of a register access, an access in the first
       cycle after each reset ends, both resets together from a random state, every reset at its minimum
       length
   * - mbist
     - BIST started mid-load, mid-decode and with pl_ready low, on RTL and on the final netlist
   * - contention
     - the workload set with pl_ready and st_ready held low together from the first beat and in
       mid-stream, released in both orders, a register port reset and then a core reset while both are
       held. BIST started with st_ready low and with both held, a register port reset with a CONTROL write
       held through it during a run, writes of FLIP_THRESHOLD and ITER_LIMIT during the run checked with
       the dr1 set after it, BIST_STATUS read throughout the run, and a core reset during a run

Every run also checks that no payload beat leaves while more than two status words ahead of its codeword
are unsent (see `Status output`_). The alignment of the slot set was found by simulation of the block as
built (LANES = 64). At LANES = 128 its vectors decode the same, but the two corrections may not meet.

Counter clears
~~~~~~~~~~~~~~

Release 1.1 adds these cases at the end of the registers run. ``+test=counter_clear`` runs them alone.
They replace the release 1.0 check that writes to the counters are ignored, and release 1.0 fails at its
first clearing write. The status words come from the frame set, repeated, which has words with
success = 1 and frame errors with success = 0. In every case but the last, st_ready is held low and
raised for one chosen cycle, so that each word leaves alone at a known core_clk edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Content
   * - One counter written
     - Both counters at 2 or more, then CODEWORDS written and FAILURES after it, and the other way round,
       with a word sent between the two writes. The counter written reads 0 and the other keeps its
       count. Writes to 0x19 to 0x1B and 0x1D to 0x1F, to the counter addresses with bit 5, 6 or 7 set,
       and to CONFIG, BIST_STATUS and BIST_FAIL clear neither counter
   * - Word in the cycle of the write
     - For each counter, a word with success = 0 and a word with success = 1 sent in the cycle in which
       the write is performed, and a word with success = 0 in the cycle before and in the cycle after it.
       The counter holds 2 or more before the write. CODEWORDS must then read 1 for a word in or after
       that cycle and 0 for a word before it. FAILURES must read the same for a word with success = 0 and
       0 for a word with success = 1, and the other counter counts the word. A lost word or a word
       counted before the clear reads 0, a word added to the old count reads 3 or more, and a word
       counted twice reads 2
   * - Write after a reset
     - A write to each counter requested in the first core_clk cycle after a core reset, a register port
       reset and both end, then both counters read, and read again after one more word
   * - Writes in traffic
     - 16 writes, to each counter in turn, at random times with st_ready high in 30% of the cycles. In
       half of them three words wait and leave back to back from a random cycle up to 12 cycles after
       reg_req rises. Both counters are read after each write. A word sent between the rise of reg_req
       and the rise of reg_ack may fall on either side of the clear, so each value read must lie between
       the counts for the two sides. The reads after the traffic has ended must put each last clear
       within that range

The bench finds the cycle of the write from the ports alone. The sign-off bench rules keep a bench out of
the design's hierarchy, and the same bench runs on the flat gate netlists. Every request in these cases
rises on a reg_clk falling edge at one fixed point of the core_clk cycle (with periods of 7 and 20 ns the
pattern repeats every 140 ns), so that the handshake performs each access the same number of core_clk
edges after reg_req rises. Reads of CODEWORDS, each with a word sent at the second, third or a later edge
after the request, find the first edge whose word the read does not count (see `Where requests meet`_).
That edge is the cycle of the read. `Register port`_ states that a write is performed in the cycle in
which a read with the same request timing is sampled, and the case checks the write at that edge. The
cycles before and after the write are checked too, so an alignment one cycle off fails as well. In the block as built, the read and the write fall at the fourth or fifth edge, depending on the
point of the core_clk cycle. A simulation that watched the block's counter showed that a word sent at
that edge meets the clear in the same cycle of the counter. The acknowledge toggle inside the block
cannot mark that cycle. The block adds a status word to its counters one cycle after the word is sent, so
the word that meets the write is sent one cycle before the toggle changes. Because the case uses only the
ports and the clock periods, it is exact on the gate netlists as on the RTL.

Mutants
~~~~~~~

The sign-off mutant check draws its mutants from the RTL with a fixed seed. The pins, locate and slot
cases of the bch run catch three mutants of that draw which the other runs let through: the lane group of
a pin lookup in Chien unit 0 taken in the wrong state, the taken term of unit 0 stuck at 0 (its locate
pass then runs to the end), and the lost-slot flag of the issue slot stuck at 0 (unit 0 then keeps the
slot for all its corrections of one step). Two more survivors are accounted for here.

The inverted clock at the latch gate of BCH word 3 in ``bch_syndrome`` cannot change any port. The gate
then opens on the falling edge of core_clk, so the latch takes the value that it would take at the next
rising edge, half a cycle early. The latched syndrome and zero flag are read only in the cycle after the
last step of an iteration, which comes at least 40 steps after the latch of word 3 (2 cycles after the
last step of block column 31), and by the solver during a BCH round, when the array issues no step and no
word is latched. No reader samples the latch in the half cycle in which the two differ.

The inverted flush condition of ``pending_bits`` in ``egress`` cannot change any port. The mutant clears
``pending_bits`` in cycles with neither a unit nor the flush, and holds it in the flush cycle. The
unload passes the 128 units of a codeword to the packer in 128 consecutive cycles, so there is no cycle
without a unit inside a codeword. After the flush the packer must be idle before the next unload begins,
which takes at least five cycles without a unit, and the mutant clears ``pending_bits`` in the first of
them. The next codeword therefore starts from zero as in the design.

The lookup set of the bch run catches bit 0 of ``pin_col`` of Chien unit 1 stuck at 1 while the unit
waits for its pin lookup. With that fault the unit reads the pin word of the odd block column next to
an even one, but only for a lookup that is not granted in its first cycle. In both codewords of the set,
two words take four false roots in one Chien step in round 1, and round 2 finds the same roots pinned
and rejects both words. Unit 1 starts its word 44 cycles after unit 0, and the roots of unit 0's word lie
44 steps after those of unit 1's, so both units ask for pin port A in the same cycle and unit 1 is
granted a cycle late. Under the fault it then reads the odd column, which holds no pins at those lanes,
accepts its word and changes the status word (codeword 0: corrections 23 and uncorrectable 0x04
instead of 19 and 0x24). The other way to a late grant, a correction holding pin port A, has no case.
