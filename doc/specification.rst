Chimaera-ECC specification
==========================

Chimaera-ECC is the hard-decision decoder of the eMMC controller. It takes one 9,216-bit codeword at a time
from the flash sequencer, corrects it with a bit-flipping LDPC array helped by eight BCH decoders, and
hands the corrected 7,840-bit payload and one status word to the buffer manager. The block is one flat
level, ``chimaera_ecc``, in IHP SG13G2. It contains 14 two-port SRAM macros and a 64-lane bit-flip array
(see `Size and lanes`_) and runs at 7.0 ns (143 MHz).

The reference model in ``model/`` runs the decoding algorithm exactly as this document states it. Where
the RTL and the model disagree, the model and this document decide. Ports, handshakes and registers are
specified in the document "Chimaera-ECC interface".


Code
----

The codeword is a quasi-cyclic LDPC codeword of 9,216 bits whose information part is made of eight
shortened binary BCH codewords.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - LDPC code
     - 9,216 bits in 72 block columns of 128 bits, 8 block rows, rate 8/9
   * - Block columns
     - 0 to 63 information, 64 to 71 parity
   * - Circulants
     - 128 x 128, three in every block column, 27 in every block row
   * - BCH code
     - binary, GF(2^11) with primitive polynomial x^11 + x^2 + 1, t = 4
   * - BCH generator
     - g(x) = lcm(m1, m3, m5, m7), degree 44
   * - BCH codeword
     - shortened to n = 1,024 and k = 980, systematic
   * - Payload
     - 8 x 980 = 7,840 bits, sent as 123 beats of 64 bits

Bit order
~~~~~~~~~

Codeword bit 128c + j sits in block column c, lane j. Input beat b (0 to 143) carries codeword bits 64b
to 64b + 63, with beat bit i equal to codeword bit 64b + i. A block column therefore arrives as two beats,
lanes 0 to 63 first.

BCH codeword k (0 to 7) occupies block columns 8k to 8k + 7. Position q = 128m + j (block column 8k + m,
lane j, q = 0 to 1,023) is the coefficient of x^(1023 - q). Position 0 is the highest power, so the
columns of a BCH codeword arrive highest power first, in Horner order. The 44 parity bits are the
coefficients of x^0 to x^43, which are positions 980 to 1,023 (lanes 84 to 127 of block column 8k + 7).

Payload bit 980k + q is position q of BCH codeword k, for q = 0 to 979. Payload beat n carries payload
bits 64n to 64n + 63 in bit order. Beat 122 carries bits 7,808 to 7,839 in bits 31 to 0, and its bits 63
to 32 are zero.

Circulant convention
~~~~~~~~~~~~~~~~~~~~

An entry of the base matrix at block row r and block column c with shift s means that bit (c, j) takes
part in check (r, (j + s) mod 128). For lane j the array reads syndrome bit (j + s) mod 128 of row r and
toggles that same bit when lane j flips. Check (r, i) is syndrome bit 128r + i.

Encoding
~~~~~~~~

Encoding is not part of the block. The model encodes a payload in two steps. It encodes each BCH word
systematically (the message polynomial times x^44, plus its remainder modulo g(x)) and places the eight
BCH words in block columns 0 to 63. It then solves the parity part of the parity-check matrix for block
columns 64 to 71.


Base matrix
-----------

The base matrix is the project's own. ``model/base_matrix.py`` finds it by a seeded, deterministic
search and writes the package ``ldpc_base_pkg`` (``rtl/ldpc_base_pkg.sv``). The function
``base_column(column)`` returns the three entries of a block column as {row[2:0], shift[6:0]}, with
entry e in bits [10e +: 10] and entry 0 on the lowest row. Synthesis maps it to a small ROM.

The search works as follows:

#. Block columns 64 to 71 take rows {i, i + 1, i + 3} mod 8 for i = 0 to 7. This pattern is the binary
   polynomial 1 + x + x^3 modulo x^8 - 1, which is coprime to (x + 1)^8, so the 8 x 8 pattern is
   invertible.
#. Block columns 0 to 63 take every 3-subset of the 8 rows once (56 columns) and the parity pattern once
   more (8 columns), in a seeded random order. Every row then has weight 27.
#. The information column placed at block column 0 is one that shares two rows with block column 71
   (rows 0 and 2). This gives the squash tests a case that works with either lane count (see
   `End of an iteration`_).
#. Shifts are drawn column by column. A draw is rejected if it repeats, for any pair of rows, a shift
   difference that an earlier column already uses on that pair, so no two columns close a 4-cycle.

The script checks the result before it writes the package: column weight 3, row weight 27, no 4-cycle,
and rank 1,024 of the parity part as a 1,024 x 1,024 binary matrix, found by elimination on packed rows.
The girth is 6.


Decoding
--------

A codeword is decoded by iterations of the bit-flipping array, with BCH rounds in between when the array
stalls.

Steps and lanes
~~~~~~~~~~~~~~~

LANES is a parameter of the RTL, 128 or 64, and the block is built with 64. A block column is handled in
P = 128 / LANES parts, and a step handles part h of block column c, which is lanes h x LANES to
h x LANES + LANES - 1. An iteration issues its steps in the order (0, 0), (0, 1) ... (71, P - 1), one
a cycle. Iterations follow each other with no gap, so the first step of an iteration is issued in the
cycle after the last step of the one before.

When a codeword starts, the syndrome store takes the 1,024 check syndromes of the received word, which
the load syndrome unit accumulated while the word was loaded. Iteration 1 starts in the next cycle.

Flip rule
~~~~~~~~~

For each lane of a step the array counts how many of the column's three checks are unsatisfied (0 to 3).
A lane flips when the count is at least the flip threshold and the bit is not pinned. The threshold is 3
bits wide. A value of 0 acts as 1, and values 4 to 7 never flip. The new bits are written back to the
same address, and the flip vector toggles the three syndrome rows, rotated back by each shift.

Update delay
~~~~~~~~~~~~

The read of the syndrome rows is pipelined ahead of the update by a fixed delay D = 3. The step issued at
global step index n decides on the syndrome store after the toggles of every step up to n - 3 and of no
later step. Nothing is lost, because each update toggles the current store rather than writing back a
stale copy. The model keeps a queue of pending toggles and applies the toggles of step n - 3 before step
n reads.

Pin clearing
~~~~~~~~~~~~

During a codeword's first iteration the array takes every pin word as zero and writes zeros to the pin
bank (port B) at every step. Pin flags left by the previous codeword, by memory BIST or by power-up are
therefore gone before the first correction of the codeword.

BCH syndromes
~~~~~~~~~~~~~

Every step that leaves the lanes without being squashed feeds its updated bits to the BCH syndrome unit.
It computes S1, S3, S5 and S7 of all eight BCH codewords afresh in every iteration and latches those of
BCH codeword k when the last step of block column 8k + 7 passes. Corrections do not feed the unit.

End of an iteration
~~~~~~~~~~~~~~~~~~~

Iterations are counted from 1 for each codeword, including those that resume after a BCH round. At the
end of iteration i the decoder takes one of three decisions from two flags. The no-flip flag is true
when no step of the iteration flipped a bit. The LDPC zero flag is true when the syndrome store is zero
after the toggles of the iteration's last step.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Decision
     - Condition
     - Next
   * - Converged
     - LDPC zero and all eight latched BCH syndromes zero
     - end with success
   * - Stall
     - no flip and LDPC nonzero, or LDPC zero and some BCH syndrome nonzero, or i reaches the limit
     - BCH round
   * - Continue
     - otherwise
     - iteration i + 1

The steps of the next iteration are already in the pipeline when the decision is taken (see `End of an
iteration in the pipeline`_). When the decision is converged or stall, every step issued after the last
one is squashed. A squashed step writes no bank, toggles no syndrome, feeds no BCH syndrome and counts no
flip. When the decision is continue, those steps go on as normal steps, and the
first steps of the next iteration decide on a store that lacks the last two steps' toggles, as the
update delay states.

The iteration limit is 6 bits wide. A value of 0 acts as 1.

BCH round
~~~~~~~~~

A stall starts a BCH round, and every round counts in the status word, even one in which no BCH word has
a nonzero syndrome. The round works on every BCH word whose latched syndrome is nonzero, one word at a
time through the solver and two words at a time through the Chien units.

#. The Berlekamp-Massey solver (inversionless) computes the error locator of the word from S1 to S7,
   where S2, S4 and S6 are squares. It reports the length L and the degree, which is the index of the
   highest nonzero coefficient.
#. A Chien unit searches the locator twice. One Chien step evaluates 8 positions (q = 8s to 8s + 7 in
   step s), detects the roots and picks the next located position in one cycle, so a pass over the 1,024
   positions takes 128 steps. A root at alpha^-(1023 - q) locates position q.
#. The count pass counts the roots within the 1,024 positions and reads the pin flag of every root. For
   each step that holds a root it makes one lookup of the pin word on pin port A. It writes nothing.
#. The locator is accepted only if L is at most 4, the degree equals L, the root count equals the
   degree, and no root is pinned. A rejected locator leaves its BCH word untouched and sets the word's
   uncorrectable flag for this round.
#. An accepted locator gets the locate pass, in which every step that locates a bit issues its
   correction.

Each correction is a forced single-bit pass of the array. The column sequencer issues block column
8k + q / 128 with lane q mod 128 forced to flip. The pass writes only that bit to the hard-decision bank
with a one-hot mask, sets its pin flag in the pin bank the same way, and toggles its three syndrome bits
through the normal update path. A correction travels as a column and lane index, not as a mask. Two
corrections in one column need no order between them, because each writes only its own bit and its
syndrome update is a toggle. The model therefore applies a round's corrections at once.

A Chien step picks one located position. A step that holds several roots is repeated without advancing,
picking one root a cycle from the lowest lane up, so every located position has its own step. The unit
offers the position as a correction from flops in the next cycle. The two Chien units share one issue
slot, which goes to the unit that lost it in the previous cycle, and otherwise to unit 0. A unit that
lost the slot holds its correction for exactly one cycle without stepping and wins in the next cycle.

A located position must reach both memories no more than 7 cycles after its step. A correction taken in
cycle k is written to the hard-decision and pin banks at the end of cycle k + 5 (see `Array pipeline`_),
so a position reaches them 6 cycles after its step, or 7 when its unit lost the slot.

The round is over when the solver and both Chien units have finished and the array is idle. A Chien unit
raises done only after its last correction has been taken, so the resume is timed from done rather than
from the last step. Decode control waits until 8 cycles have passed since the last done, and the array
then resumes at column 0 of a new iteration, whose first step is issued 11 cycles after that done. Every
correction is then in both memories and every toggle in the store before the array reads again. Pinned
bits never flip afterwards.

After a round
~~~~~~~~~~~~~

After the round the decoder ends with success if the syndrome store is zero after all correction toggles
and every BCH word either had a zero latched syndrome or an accepted locator. A BCH word can be
miscorrected into another BCH codeword, and the LDPC check is what catches that. Otherwise the decoder
ends with failure if i has reached the limit, and resumes the array for iteration i + 1 if it has not.

Configuration
~~~~~~~~~~~~~

The decoder copies the flip threshold and the iteration limit when a codeword starts decoding and uses
the copies until the codeword ends. A register write during decoding takes effect at the next codeword.

Status word
~~~~~~~~~~~

Every codeword gives one status word, in codeword order. Its fields are given in the document
"Chimaera-ECC interface", section "Status word". A codeword that fails still sends its payload, as it
stands in the hard-decision bank.

Frames
~~~~~~

A frame ends at the beat with ch_last or at beat 143, whichever comes first. A frame that ends with
ch_last before beat 143, or reaches beat 143 without ch_last, is a frame error. When a frame reaches
beat 143 without ch_last, the following beats up to and including the one with ch_last are accepted and
dropped. A frame-error codeword is not decoded. It gives no payload, only its status word, in codeword
order.


Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - LANES = 128
     - LANES = 64
   * - Steps of one iteration
     - 72
     - 144
   * - Four iterations
     - 288
     - 576
   * - Last step issue to first step of the next codeword, at most
     - 12
     - 12
   * - Interval between codewords that converge in four iterations, at most
     - 300
     - 588
   * - Interval measured by the workload run
     - 295
     - 583
   * - Load of the next codeword (beats)
     - 144
     - 144
   * - Unload of the previous codeword (beats)
     - 123
     - 123

The 12 cycles between codewords cover the pipeline drain, the zero check, the bank swap and the syndrome
copy, and the block uses 7 of them. Loading and unloading run in the other bank during decoding and fit
inside the interval. The throughput bar is the measured interval in cycles times LANES / 128, at most
300. The sustained workload run of the testbench measures it. At LANES = 64 the measured interval
scales to 291.5. The figure for LANES = 128 comes from the same run on a build of the top with that
value.

A BCH round adds the solver's time for every word with a nonzero syndrome, the Chien passes (see
`Units`_) and the wait before the array resumes (see `BCH round`_).


Size and lanes
--------------

The block was planned at about 31,000 standard cells with 128 lanes, with LANES to be set by a trial
synthesis to the value that comes nearest that figure. The trial synthesis (OpenROAD-flow-scripts,
flat, ABC_AREA = 1, mapped with the slow-corner Liberty) counted logic cells as sign-off counts them,
without the buffers that the mapping inserts, tie cells and macros. It is recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - LANES
     - Logic cells
     - Flops
   * - 128
     - 54,324
     - 7,204
   * - 64
     - 48,099
     - 6,879

Both counts are above that figure. LANES = 64 is nearer 31,000, so the block is built with
LANES = 64, the default of ``chimaera_ecc``, and it meets the throughput bar (see `Throughput`_). The
RTL still works at LANES = 128. The sign-off limit on the synthesized netlist is 93,000 cells, 1.5 times
the 62,000 set in ``signoff/chimaera_ecc.limits.toml``.


Array pipeline
--------------

A step passes through five stages, t0 to t4, one a cycle, and every stage holds one step.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - t0
     - The step register holds the step. Its copies in the pair modules, loaded from the same next state,
       drive port A of the decoding hard-decision bank and of the pin bank. The base matrix gives the
       column's three (row, shift) entries, and LANES x part is added to each shift.
   * - t1
     - The macros read the column into their DOUT flops. Each entry selects its store row, which is
       rotated right by its shift into the check flops. The lane of a correction is decoded one-hot.
   * - t2
     - Each lane counts its unsatisfied checks against the threshold, masks pinned lanes (pins read as
       zero in the first iteration) and flips. A correction flips only its own lane. The new bits and
       the write mask go to flops, and the flip vector, rotated left by each shift, to the toggle flops.
   * - t3
     - The selected store rows are toggled, and the store's next state is zero-checked into four slice
       flags, one for each scan group. The write is presented to the pair modules, and the new bits go to
       the BCH syndrome unit (col_bits).
   * - t4
     - The macros write the column and its pin word from the pair registers.

Step n reads the store in cycle n + 1 and toggles it at the end of cycle n + 3, so it sees the toggles
of exactly the steps up to n - 3 (D = 3). The bank write in t4 does not change D, because the array
reads a column again only in the next iteration.

End of an iteration in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last step of an iteration is in t3 in cycle X. At the end of X the slice flags, the iteration's flip
flag (including the last step's flips) and the comparison of the iteration count with the limit are
registered. In X + 1 the decision is taken from these flops. Converged and stall stop the array, and the
four steps issued after the last one, in t0 to t3 in X + 1, are squashed. The one in t3 has its bank
writes and its BCH feed masked, and the store's clock gate keeps its toggles out. Nothing more is issued
until start or resume, and decode control sees the decision in X + 2.

The decision is taken one cycle after the last toggle because a 1,024-input zero check followed by the
fanout of the squash does not fit in one 7.0 ns cycle. The BCH flags are sampled in X + 1, so the BCH
syndrome unit may take up to 8 cycles from the last step of column 8k + 7 to the flag of word k.


Units
-----

Every unit is one module in one file. The table gives the job and the pipeline of each.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Module
     - Job
     - Pipeline
   * - ``ingress``
     - West port flops, 3-entry skid buffer, beat count, frame check, bank write
     - port flops, skid buffer, write registers in the pair modules
   * - ``load_syndrome``
     - Syndrome accumulator of the word being loaded (1,024 flops)
     - a beat presented in cycle k is in the syndrome from cycle k + 3
   * - ``bf_array``
     - Step sequencer, base matrix ROM, syndrome store (8 x 128 flops), three read and three write
       rotators (``circulant_rotator``), lanes, zero check, decision and squash
     - t0 to t4 (see `Array pipeline`_)
   * - ``bch_syndrome``
     - S1, S3, S5, S7 of eight BCH words from the updated steps, Horner order
     - word k latched 2 cycles after col_valid of the last step of column 8k + 7
   * - ``bch_bm``
     - One inversionless Berlekamp-Massey solver, two shared multipliers (``bch_gf_multiplier``)
     - four iterations of two 5-slot passes, done 41 cycles after start
   * - ``bch_chien`` (2)
     - 8 positions a step, root detection and pick, count pass with pin lookups, locate pass
     - One step a cycle. A locator rejected by the solver is done 2 cycles after start. The count pass
       is done 131 cycles after start when it finds no root, and each step with a root adds at least 4
       cycles for its pin lookup. The locate pass follows at once and ends when its last root is taken
   * - ``decode_ctrl``
     - Bank roles and swap, hand-over to the egress, iteration and stall control, BCH round, correction
       slot, pin lookup grant, status word
     - pin word 3 cycles after the lookup grant
   * - ``egress``
     - Unload reader, payload packer, payload buffer macros, 5-entry output buffer, east skid register
       and port flops, 2-entry status FIFO and port
     - DOUT flops, packer, output buffer, skid register, port flops
   * - ``hd_pair``, ``pin_pair``
     - Macros of one pair, their DOUT flops, copies of the bank roles and read step, bank muxes, write
       and load registers
     - input flops, macro, DOUT flops
   * - ``part_select`` (2)
     - The array's half of a column at LANES = 64, for the hard-decision and pin reads
     - part of the step delayed to the DOUT flops, one copy per scan group
   * - ``reg_if``, ``reg_file``
     - Register port in reg_clk, registers in core_clk, toggle handshake crossing
     - two synchronizer stages and one more flop each way
   * - ``mbist``, ``mbist_pair``
     - March sequencer, and a pattern generator and compare beside each macro pair and each payload
       macro
     - compare two edges after the macro read
   * - wrappers
     - ``sram_2p_256x32``, ``clock_gate``, ``clock_or``, ``sync_2ff``, ``reset_sync``,
       ``scan_clock``
     -
   * - packages
     - ``ldpc_base_pkg`` (generated base matrix), ``bch_gf_pkg`` (field arithmetic at elaboration)
     -


Memories
--------

All 14 macros are RM_IHPSG13_2P_256x32_c2_bm_bist behind the wrapper ``sram_2p_256x32``, which ties
A_DLY and B_DLY to 1. Block column c lives at address c. Clock-to-output is 5.32 ns at the slow corner,
so every DOUT bit goes straight into a flop placed beside the pin, with no logic in front of it. When one
port writes an address that the other port reads in the same cycle, the read returns the old data.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Bank
     - Macros
     - Port A
     - Port B
   * - ``hd0``, ``hd1``
     - 4 each, lanes 32m to 32m + 31 in macro m
     - decoding bank: array read. Other bank: unload read
     - decoding bank: write-back and corrections (one-hot mask). Other bank: load write, beat b to address
       b / 2 in macros 2(b mod 2) and 2(b mod 2) + 1
   * - ``pin``
     - 4, same layout
     - array read, and the count pass pin lookups in cycles in which the array issues no step
     - zeros in the first iteration, one-hot set by corrections
   * - ``payload``
     - 2, bits 31 to 0 in macro 0, bits 63 to 32 in macro 1
     - read for the east port
     - packer write, area 0 at addresses 0 to 122, area 1 at 128 to 250

Every macro input comes from a flop in the pair's channel. Each ``hd_pair`` and ``pin_pair`` keeps its
own copies of the bank roles and of the array's step register, loaded from the next state of the
originals so that they change in the same cycle. Array writes, loads and unload reads are registered in
the pair and reach the macro one cycle after they are presented. The payload macros in ``egress`` have
their own copies of the read and write registers in the same way.

The hard-decision banks work in ping-pong. One bank is decoded while the other unloads the previous
codeword and loads the next. A decoded codeword is handed to the egress as soon as the egress is free,
without waiting for the next load, so the last codeword of a stream leaves without a frame behind it.
The load never writes a column of the other bank before the unload has read it. The unload stalls when
the payload buffer is full, and the load then stalls behind it, so backpressure on the payload port
reaches ch_ready. pl_ready drives only the east port flops and a skid register beside them, and the
output buffer moves a beat forward whenever the skid register is empty.

Memory BIST
~~~~~~~~~~~

Memory BIST is started through the register port. The start first drains the datapath: ch_ready falls
after the next ch_last, or at once between frames, and every accepted codeword leaves both the payload
port and the status port. Every MEN and BIST_MEN is then held low for at least one cycle on each side of
each BIST_EN change, as the macro datasheet asks.

The march is March C- on all 14 macros at once, one operation a cycle, first on a solid background and
then on a checkerboard. On the solid background the writes go through port A and the reads through
port B, on the checkerboard the other way round, and the final read element reads both ports. The march
takes 10 x 256 cycles per background, 5,120 in all. mbist_done rises 5,125 to 5,140 core_clk cycles
(36 us) after the latest of three port events: the rise of reg_ack of the CONTROL write, the last
beat that the channel port accepts before the drain ends, and the last payload or status transfer of
the drain. The cycles count from the first core_clk edge after reg_ack rises, or from the core_clk
edge of the transfer. This holds with one synchronizer resolving late. The central sequencer broadcasts a 4-bit pattern code and the march address,
and each pattern generator and compare returns one sticky fail flag per macro. After the run the
decoder restarts with empty banks.

A core reset during BIST aborts the run. Each pair's bist_en has no reset and follows the cleared run
flag one edge later, so the guard cycle holds across the reset as well.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - port
     - 7.0 ns
     - everything except the host side of the register port, and every SRAM clock pin
   * - ``reg_clk``
     - port
     - 20.0 ns
     - ``reg_if``, asynchronous to core_clk
   * - ``scan_clk``
     - port
     - 10.0 ns
     - the on-block divider, test only
   * - ``shift_clk0`` to ``shift_clk3``
     - divided from scan_clk
     - 20.0 ns
     - scan groups 0 to 3 in shift, rising edges at 0, 5, 10 and 15 ns

A register access crosses between the domains by a request toggle and an acknowledge toggle, each
through ``sync_2ff``. ``reg_if`` registers reg_we, reg_addr and reg_wdata when it issues the request
and holds them until the acknowledge, so the core side reads stable fields.

The SRAM clock pins are clocked about 1 ns ahead of the registers' mean clock arrival at the slow
corner. This covers the macros' input hold (about 1.0 ns on DIN and BM at slow) without delay cells and
gives the read path the same 1 ns. The write side keeps its slack, because the macros' setup is
negative.

Clock gates (sg13g2_slgcp_1 behind ``clock_gate``) idle the array's syndrome store and write data between
valid steps, the load syndrome unit between codewords, the solver and the Chien units outside BCH rounds,
and the BIST pattern logic outside BIST. They are forced open while scan_en is high, so that shift
clocks every flop, while capture mode keeps the functional enables.


Resets
------

The two resets, ``core_rst_n`` and ``reg_rst_n``, assert asynchronously and release through a two-stage
``reset_sync`` in their own domain. Each reset also reaches the other domain's side of the register
handshake as a level through ``sync_2ff`` and clears the handshake flops there synchronously, so both
toggles are equal after a reset of either domain. Each toggle passes one more flop after its own
``sync_2ff``, so the other domain's reset level always arrives before a toggle that the same reset has
cleared, and such a toggle is never taken for an access. The held request fields of ``reg_if`` and the
read data of ``reg_file`` have no reset, because the other side may be reading them while this domain
resets. The core reset port also clears the core reset level's ``sync_2ff`` in ``reg_if``
(``u_core_alive``) as it asserts, and that level clears reg_ack at once, because an acknowledge toggle
that left the core just before the reset would otherwise set reg_ack inside the reset. The level
still rises two reg_clk edges after the core's synchronized release. In test mode only the reg reset
clears reg_ack, because ``u_core_alive`` is then part of a scan chain.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum length
     - Effect when it is asserted alone
   * - ``core_rst_n``
     - 100 ns
     - Clears the whole decoder. Codewords in flight are lost, registers and counters return to their
       reset values and a BIST run is aborted. The register port completes no access during the reset.
   * - ``reg_rst_n``
     - 100 ns
     - Clears ``reg_if`` and the handshake. The decoder keeps running and the registers keep their
       values.

The minimum of 100 ns is five reg_clk periods. A core reset reaches the handshake in reg_clk at once,
and a reg reset reaches the core side within two core_clk edges of its synchronized assertion. The
register port unit bench passes with pulses of 20 ns and fails with pulses of 5 ns.

ch_ready, pl_valid and st_valid are low while core_rst_n is asserted. reg_ack falls as either reset
asserts, without waiting for a clock edge, and stays low until both resets have been released and
synchronized. It never rises while reg_req is low. In test mode the reset synchronizers are bypassed
and the reset ports act directly.

A request that the host still holds when a reset of either domain ends is served again after it. The
exception is a request whose reg_ack had already been high for a whole reg_clk cycle, which the host has
seen. ``reg_if`` marks it in a flag without reset until reg_req falls. What you see of an interrupted
access is given in the document "Chimaera-ECC interface", section "Resets".


Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mode
     - Setting
   * - ``func``
     - test_mode = 0. core_clk and reg_clk at their functional periods.
   * - ``shift``
     - test_mode = 1, scan_en = 1. Each group shifts on its own shift clock, 50 MHz.
   * - ``capture``
     - test_mode = 1, scan_en = 0. core_clk and reg_clk at their functional periods.
   * - ``bist``
     - test_mode = 0, memory BIST running in core_clk.

The design has full scan with 16 chains in four groups of four, of equal length within one flop. Each
group is a contiguous region holding a quarter of the flops, and no chain leaves its group. Scan chain k
belongs to group k / 4. The flow stitches the chains, so scan_out is tied low in the RTL.

The divider in ``scan_clock`` makes the four shift clocks from scan_clk. shift_clk0 is a rising-edge
toggle flop, shift_clk2 a rising-edge flop fed by it, shift_clk1 a falling-edge flop fed by shift_clk0,
and shift_clk3 a falling-edge flop fed by shift_clk2. The divider is held in reset, with every shift clock
low, while scan_en is low. The stagger of 5 ns between groups limits peak shift current, and it is
exactly a quarter of the shift period, so the four group trees must have equal insertion delay.
At the registers two groups' shift edges are 5 ns apart only as far as the groups' mean clock
arrivals in shift mode are equal, with the register port counted in group 3. The requirement is
therefore read at the registers: the four means lie within 50 ps of each other at the slow and the
fast corner (``scripts/check_shift_spacing.py``). Release 1.1 missed it, with means 0.410 ns apart
at slow and a smallest spacing of 4.821 ns, from group 2 to group 3 (run r25).

scan_en switches no clock outside test mode. A group clock is the OR of two gated clocks: core_clk (or
reg_clk) through a gate that is open unless test_mode and scan_en are both high, and the group's shift
clock through a gate that is open only while both are high. In func and bist mode a group clock is
therefore core_clk (or reg_clk) whatever scan_en does, and capture mode takes the same gate and OR gate
as func mode. The SRAM clocks stay on the core_clk root, and the SRAM wrapper holds MEN and BIST_MEN
low while scan_en is high.

The tester stops core_clk and reg_clk low before it changes scan_en, and scan_clk may stop at either
level. A functional clock stopped high would hold its gate's output high, and its group would lose shift
edges.

Per-lane flops of ``bf_array`` and ``load_syndrome`` are in group 4i / 128 for bit i of a 128-bit row
and 4i / LANES for bit i of a LANES-wide lane vector. ``hd_pair`` m and the DOUT and write flops of pin
macro m are in group m. Most other units sit in one group. ``bch_syndrome``, Chien unit 0 and the core_clk
reset synchronizer are in group 0. ``bch_bm``, Chien unit 1 and ``ingress`` are in group 1. ``decode_ctrl``,
``part_select`` and the array's control are in group 2, and ``reg_file``, ``mbist`` and ``reg_if`` are in
group 3.

``egress`` is spread over all four groups, because no single group has room for its 1,006 flops. The port
A DOUT flops of the payload macros are in group 0, and the port B DOUT flops and the control flops of the
status FIFO (pointers, count, st_valid and the counter events) in group 1. The east reader, the payload
buffer and the low 10 bits of the skid register are in group 2. The rest of the skid register, the unload
sequencer, the packer, the status entries, the east port flops, st_word and the BIST pattern logic of the
payload macros are in group 3. This gives 1,868, 1,867, 1,868 and 1,867 scan flops in groups 0 to 3 at
synthesis, so every chain holds 466 or 467 flops. If you move a register between groups, check the counts
again on the synthesized netlist, because synthesis merges equal flops only within one group clock.


Physical design
---------------

The floorplan, the power grid, the clock tree and their sizes are given in the document "Physical
design".
