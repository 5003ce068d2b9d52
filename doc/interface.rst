Kankan-CORR interface
=====================

This page specifies what you see at the pads of Kankan-CORR and through its SPI
registers. It is complete enough to verify the chip from, and every testbench
check is taken from it. The sizes below are for ``LANES`` = 6, which gives 36
channels. Where a figure depends on ``LANES`` the formula is given.

Pads
----

Every signal passes through an IHP SG13G2 pad cell. Outputs use 30 mA pads
because every output drives 10 pF on the board.

.. list-table::
   :header-rows: 1

   * - Pad
     - Direction
     - Side
     - Clock or timing
     - Function
   * - ``clk``
     - in
     - west
     - 120 MHz
     - core clock, also the scan clock (20 MHz) in scan shift
   * - ``rst_n``
     - in
     - west
     - asynchronous
     - chip reset, active low
   * - ``fe_clk``
     - in
     - west
     - 16.368 MHz
     - front-end sample clock
   * - ``fe_i[1:0]``, ``fe_q[1:0]``
     - in
     - west
     - ``fe_clk``, 2 ns min, 27 ns max
     - front-end sample, sign in bit 1, magnitude in bit 0
   * - ``spi_sck``
     - in
     - east
     - 20 MHz
     - SPI clock, idle low
   * - ``spi_cs_n``
     - in
     - east
     - ``spi_sck``, 2 ns min, 22 ns max
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - east
     - ``spi_sck``, 2 ns min, 22 ns max
     - SPI data in
   * - ``spi_miso``
     - out
     - east
     - launched on rising ``spi_sck``, 24 ns output delay
     - SPI data out, driven low outside read data
   * - ``irq``
     - out
     - east
     - asynchronous level
     - interrupt, active high, at least 1 us
   * - ``pps_out``
     - out
     - east
     - at most 12 ns from rising ``clk`` at the pad
     - pulse per second
   * - ``fault``
     - out
     - east
     - asynchronous level
     - uncorrected processing fault, active high, at least 1 us
   * - ``tcap``
     - in
     - east
     - asynchronous level
     - time capture, rising edge
   * - ``scan_en``
     - in
     - south
     - scan clock, 20 ns
     - scan shift enable
   * - ``scan_mode``
     - in
     - south
     - static
     - test mode: clock muxes, clock gates and resets under tester control
   * - ``scan_in[2:0]``
     - in
     - south
     - scan clock, 20 ns
     - scan chain inputs
   * - ``scan_out[2:0]``
     - out
     - south
     - scan clock, 22 ns
     - scan chain outputs
   * - ``bist_start``
     - in
     - north
     - asynchronous level
     - memory BIST start, rising edge
   * - ``bist_done``
     - out
     - north
     - asynchronous level
     - memory BIST finished
   * - ``bist_pass``
     - out
     - north
     - asynchronous level
     - all seven memories passed

The asynchronous inputs are synchronized with two flip-flops in ``clk``. A
level on ``tcap`` or ``bist_start`` must be held for at least 50 ns to be seen.

Supply pads are listed in the integration notes.

Samples
-------

A sample is taken at every rising edge of ``fe_clk``. Its value is

=========  ==========  =====
sign bit   magnitude   value
=========  ==========  =====
0          0           +1
0          1           +3
1          0           -1
1          1           -3
=========  ==========  =====

Sixteen samples make a 64-bit word. Sample ``k`` of a word (``k`` = 0 is the
earliest) sits in bits ``4k+3`` to ``4k``, with ``fe_i`` in bits ``4k+3:4k+2``
and ``fe_q`` in bits ``4k+1:4k``. A block is 1,023 words, 16,368 samples, one
millisecond.

After ``rst_n`` rises, the sample taken at the third rising edge of ``fe_clk`` is
sample 0 of word 0 of block 0, provided that ``rst_n`` rises at least 10 ns away
from an ``fe_clk`` rising edge. Blocks then follow without gaps. A soft reset
restarts the block count at the next complete word, which becomes word 0 of
block 0.

Blocks and passes
-----------------

When the last word of a block is written, the buffer pairs swap and the block
is replayed while the next one fills. A replay is up to seven passes over the
block. Pass ``p`` (0 to 5) serves channels ``LANES*p`` to ``LANES*p + LANES-1``,
with channel ``LANES*p + k`` on lane ``k``. The seventh pass (pass 6) runs only
when a channel of the block was marked for recomputation. A block is replayed
only if ``CTRL.run`` is 1 when it swaps in. Clearing ``run`` lets a block whose
replay has started complete, and the next block to swap in is counted but not
replayed.

Blocks are numbered from 0, the first block captured after reset, modulo 2^16.
While block ``n`` is replayed, ``STATUS`` shows ``n``.

Correlation arithmetic
----------------------

The result of the chip is defined sample by sample. The state of a channel is
the carrier phase ``phi`` (28 bits), the code phase fraction ``f`` (28 bits),
the code generator states ``G1`` and ``G2`` (10 bits each, bit 0 is stage 1 and
bit 9 is stage 10), the previous chip ``c_prev``, the epoch count (8 bits) and
six partial sums ``P`` (19 bits each). For every sample ``s`` of the block, in
order, the chip does the following.

1. The chips are ``c = G1[9] xor G2[9]``, ``c_next`` the same after one step of
   both generators, and ``c_prev``. A chip bit 0 stands for +1, 1 for -1.
2. The taps are early ``e = f[27] ? c_next : c``, prompt ``c``, and late
   ``l = f[27] ? c : c_prev``.
3. With ``k = phi[27:25]``, ``cos`` is 2, 1, -1, -2, -2, -1, 1, 2 and ``sin`` is
   1, 2, 2, 1, -1, -2, -2, -1 for ``k`` = 0 to 7.
4. The wiped sample is ``bi = I*cos + Q*sin`` and ``bq = Q*cos - I*sin``.
5. The six products are ``bi`` and ``bq`` times each tap, in the order EI, EQ,
   PI, PQ, LI, LQ. They are added to the block sums ``A``.
6. ``phi`` advances by the carrier frequency word, modulo 2^28. ``f`` advances
   by the code frequency word. A carry out of ``f`` steps the code: ``c_prev``
   takes ``c``, then both generators step.
7. If the code stepped and ``G1`` is now all ones, the next sample starts a new
   code epoch. The chip then emits a dump record whose six sums are
   ``P + A - E``, sets ``E`` to ``A``, clears ``P`` and adds one to the epoch
   count.

A generator step shifts left and enters the feedback in bit 0. ``G1`` feeds
back ``G1[2] xor G1[9]``. ``G2`` feeds back
``G2[1] xor G2[2] xor G2[5] xor G2[7] xor G2[8] xor G2[9]``. The pseudo-random
noise number of a channel is set by the ``G2`` state that you load together with
an all-ones ``G1``, so any code phase can be loaded at once.

``A`` and ``E`` start each pass at zero. At the end of the pass the stored
partial is ``P + A - E``. All sums are kept modulo 2^19 in two's complement. An
epoch exactly one code period long can't overflow them.

Protection
----------

The checksum unit adds, every cycle and for each of the six taps, the lanes'
products (S) and the products weighted by lane index plus one (W). At the end
of a pass the checker forms the same two sums from the lanes' ``A`` and takes
the differences dS and dW per tap.

.. list-table::
   :header-rows: 1

   * - Pattern at the end of a pass
     - Outcome
   * - dS and dW zero on every tap
     - pass is good
   * - dS nonzero on some tap, and dW = (k+1) dS on every tap for one lane k
     - lane k failed. Its channel is marked for the seventh pass. If lane k had no channel, nothing is marked
   * - one tap with exactly one of dS and dW nonzero, every other difference zero
     - the checksum took the upset. Nothing is recomputed
   * - anything else
     - unlocatable
   * - any nonzero difference in the seventh pass
     - fault

dS is taken as a two's complement number and sign-extended to the 26 bits of
dW before dW = (k+1) dS is tested.

Every nonzero outcome counts as a mismatch, unlocatable and seventh-pass ones
included. A second mismatch in one block, an unlocatable pattern, or any
mismatch in the seventh pass raises ``fault``. A second mismatch marks nothing,
but a channel marked earlier in the block is still recomputed.

The seventh pass recomputes the marked channel on lane ``(k+1) mod LANES`` from
its start-of-block state in bank ``b``. It uses the failed pass's copies of
configuration words A and B, enable included. It never reads word B and never
takes a pending initialization, so a write of either word after the failed
pass's load does not change the recomputation. Its first two records replace
the failed pass's records of that channel, in their ring slots, and any further
records are appended. If the recomputation has fewer epochs than the failed
pass, the failed pass's extra record stays in the ring. The recomputed state
replaces the failed pass's stored state. If a state word is uncorrectable when
the seventh pass reloads the channel, the channel is flagged in ``CH_ERR`` and
its lane stays idle, and the failed pass's records and state remain.

The checksum covers the accumulation into ``A``. It does not cover the NCOs,
the code generators, the product registers, ``P`` or ``E``. An upset there gives
a wrong result without a mismatch. A product register feeds ``A`` and the
checksum alike, so an upset in it changes one sample of one tap by at most 16
and is not seen. Two lane upsets that cancel in dS on one tap leave only dW
nonzero, which looks like a checksum upset, so neither lane is recomputed. This
is a known limit of the checksum.

SEC-DED (a Hsiao (64,56) code, eight check bits in bits 63:56) covers every word
of the state and dump memories. A single-bit error is corrected on read and
counted. A double-bit error is counted and its channel is flagged in
``CH_ERR``, whether the core read the word or you read a state word or a
configuration word (dump address below 120). An uncorrectable record word is
counted but flags no channel. A flagged channel is not loaded, so its lane stays
idle, until you write its configuration word B. A write of word B in the same
cycle as a new flag of its channel wins, and the flag is clear. The chip never
writes a word that it read as uncorrectable back as valid.

Triple modular redundancy covers the control state listed under ``INJ_TMR``
and the front-end sample counter, which has no ``INJ_TMR`` number.
The front-end word crossing uses three toggles through three synchronizers,
voted after them, so a single upset loses or repeats no word.

Memory maps
-----------

The state memories hold eight words a channel at address ``8*c + w``, of which
``w`` = 0 to 4 are used. Block ``n`` loads from bank ``b`` and stores to the
other bank. ``b`` toggles when a block completes, not when it is abandoned.

.. list-table:: State word layout
   :header-rows: 1

   * - Word
     - Bits
   * - 0
     - ``phi`` in 27:0, ``f`` in 55:28
   * - 1
     - ``G1`` in 9:0, ``G2`` in 19:10, ``c_prev`` in 20, epoch count in 28:21, applied load tag in 30:29, zero above
   * - 2
     - ``P`` of EI in 18:0, EQ in 37:19
   * - 3
     - ``P`` of PI in 18:0, PQ in 37:19
   * - 4
     - ``P`` of LI in 18:0, LQ in 37:19

The dump memory holds two configuration words a channel and the record ring.

.. list-table:: Dump memory layout
   :header-rows: 1

   * - Address
     - Contents
   * - ``2c``
     - configuration word A of channel ``c``
   * - ``2c+1``
     - configuration word B of channel ``c``
   * - 120 to 509
     - ring of 130 records, record ``r`` in words ``120+3r`` to ``122+3r``
   * - 510, 511
     - unused

The configuration area is sized for ten lanes, so the map does not move with
``LANES``.

.. list-table:: Configuration words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - A
     - 26:0
     - carrier frequency word, unsigned, added to ``phi`` each sample
   * - A
     - 51:27
     - code frequency word, added to ``f`` each sample
   * - A
     - 55:52
     - frequency tag, copied into each record
   * - B
     - 9:0
     - initial ``G1``
   * - B
     - 19:10
     - initial ``G2``
   * - B
     - 20
     - initial ``c_prev``
   * - B
     - 36:21
     - initial ``phi[27:12]``, lower bits zero
   * - B
     - 52:37
     - initial ``f[27:12]``, lower bits zero
   * - B
     - 54:53
     - load tag, copied into the state when the channel is initialized
   * - B
     - 55
     - enable

The carrier frequency word is unsigned, so ``phi`` only advances. To track a
negative Doppler the front-end must deliver the signal at an intermediate
frequency.

A record is 168 bits, ``R``, stored as word 0 = ``R[55:0]``, word 1 =
``R[111:56]`` and word 2 = ``R[167:112]``.

.. list-table:: Dump record
   :header-rows: 1

   * - Bits of R
     - Field
   * - 18:0, 37:19, 56:38, 75:57, 94:76, 113:95
     - sums EI, EQ, PI, PQ, LI, LQ
   * - 119:114
     - channel
   * - 135:120
     - block number
   * - 143:136
     - epoch count after this epoch
   * - 147:144
     - frequency tag
   * - 149:148
     - applied load tag of the channel's state
   * - 150
     - recomputed in the seventh pass
   * - 151
     - fault state when the record was written
   * - 167:152
     - zero

Records are written into the ring in the order that the lanes reach their
epochs. Epochs of several lanes in one cycle are written in lane order. A record
of block ``n`` is released, and ``RING.release`` moves past it, only when block
``n`` completes. If the ring is full (the write pointer is one behind
``RD_PTR``), a new record is dropped, ``RING.overflow`` is set and the drop is
counted. You read records ``RD_PTR`` up to ``RING.release - 1`` (modulo 130)
from the dump memory window and then write ``RD_PTR``.

Bit 151 is the fault state when the record was written. A pass is judged after
all its records are written, so a fault raised by a pass shows first in the
records of the next pass.

Loading a channel
-----------------

Each pass loads its channels from configuration words A and B and from the
channel's state in bank ``b``. A channel is loaded only if B's enable is 1 and
its ``CH_ERR`` flag is clear. It is initialized from configuration word B
(``phi``, ``f``, ``G1``, ``G2``, ``c_prev`` from B, epoch count and ``P`` zero,
applied tag from B) if its pending initialization is set, and from its state
otherwise. An initialized state is also written back to bank ``b``, so that a
recomputation starts from the same state.

Passes 0 to 5 read words A and B and the five state words of each of their
channels, whether the channel is loaded or not. An initializing channel writes
its state words instead of reading them, and neither reads nor writes them if
word B's enable is 0 or B is uncorrectable. An uncorrectable word of a disabled
or flagged channel is therefore counted, and sets ``IRQ_STATUS`` bit 5, at each
such read.

A write of word B sets the channel's pending initialization. The load that
reads word B uses it up, even when B's enable is 0. It is given back, so the
next load initializes the channel, when an overrun abandons the load before the
first write-back word, or when a soft reset comes before the write-back is
confirmed.

A write takes effect in a block if it reaches the dump memory before that
channel's load in the block, and from the next block otherwise. The frequency
tag in the records and the applied load tag in the state tell you which words a
block used.

SPI
---

The SPI target works in mode 0. The chip samples ``spi_mosi`` on rising edges of
``spi_sck`` and launches ``spi_miso`` on rising edges. You sample ``spi_miso``
on the rising edge after the one that launched it. A frame starts with the fall
of ``spi_cs_n`` while ``spi_sck`` is low, and ends with its rise. Data is sent
most significant bit first.

.. list-table:: Frame
   :header-rows: 1

   * - Rising edges
     - Contents
   * - 1 to 8
     - command: 0x02 write, 0x03 read, others ignore the rest of the frame
   * - 9 to 24
     - word address
   * - write, from 25
     - 56-bit data words. Each complete word is written at address, address + 1 and so on. A partial word is dropped
   * - read, 25 to 40
     - sixteen turnaround bits. ``spi_miso`` is low
   * - read, from 41
     - you sample 56-bit words, from address, address + 1 and so on. Edge ``41 + n`` gives bit ``n`` of the stream

The chip fetches the next word of a read while the current one is shifted out,
so a read burst has no gaps. A read frame of ``n`` words at address ``a`` also
reads words ``a+n`` and ``a+n+1``, and their ECC errors are counted and flag
channels as in any read. A write burst has no gaps either. ``spi_cs_n`` must be
high for at least 50 ns between frames.

A read of a memory word must be answered within the turnaround. It returns zero
while the memories are being cleared, the BIST runs (``STATUS`` bits 24 and 25)
or the datapath is in soft reset. Read ``STATUS`` before the first memory read
after a reset, a soft reset or a BIST. A request that waits longer than one SPI
word is overtaken by the next one.

Registers
---------

Registers are 56 bits wide. Bits not listed read 0 and ignore writes, and so
do addresses not in the table.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 15:0 = 0x4B43, 23:16 = ``LANES``, 31:24 = channels, 39:32 = 1
   * - 0x0001
     - ``CTRL``
     - RW
     - 0 ``run``. Writing 1 to bit 1 starts a soft reset, writing 1 to bit 2 starts memory BIST. Bits 1 and 2 read 0
   * - 0x0002
     - ``STATUS``
     - RO
     - 15:0 block number, 18:16 pass, 19 replaying, 20 ``fault``, 22:21 mismatches in this block, 23 state bank ``b``, 24 memory clearing, 25 BIST running
   * - 0x0003
     - ``IRQ_STATUS``
     - RW1C
     - 0 records released, 1 ring overflow, 2 overrun, 3 mismatch, 4 fault, 5 uncorrectable word, 6 time capture, 7 BIST done
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 7:0, one for each ``IRQ_STATUS`` bit
   * - 0x0005
     - ``RING``
     - RO
     - 7:0 write pointer, 15:8 release pointer, 16 overflow (sticky, cleared by writing ``RD_PTR``)
   * - 0x0006
     - ``RD_PTR``
     - RW
     - 7:0 host read pointer, 0 to 129. A write of 130 or more is ignored but still clears ``RING.overflow``
   * - 0x0007
     - ``COUNTS``
     - RO
     - 15:0 mismatches, 31:16 recomputations, 39:32 dropped records, 47:40 overruns, 55:48 faults
   * - 0x0008
     - ``ECC``
     - RO
     - 15:0 corrected words, 31:16 uncorrectable words, 40:32 address of the last uncorrectable word, 41 its memory (0 state, 1 dump)
   * - 0x0009
     - ``CH_ERR_LO``
     - RO
     - flags of channels 0 to 31
   * - 0x000A
     - ``CH_ERR_HI``
     - RO
     - flags of channels 32 to 59
   * - 0x000B
     - ``BLOCK_CYCLES``
     - RO
     - 16:0 ``clk`` cycles of the last completed block, 33:17 the most since reset
   * - 0x000C
     - ``PPS_PERIOD``
     - RW
     - 26:0, reset 119,999,999
   * - 0x000D
     - ``PPS_WIDTH``
     - RW
     - 26:0, reset 12,000,000
   * - 0x000E
     - ``TIME``
     - RO
     - 26:0 time counter
   * - 0x000F
     - ``TCAP``
     - RO
     - 26:0 time counter, 42:27 number of the block being filled and 52:43 count of its words already written, at the last rising ``tcap``
   * - 0x0010
     - ``BIST_STATUS``
     - RO
     - 6:0 pass bit of ``sbuf0`` to ``sbuf3``, ``state0``, ``state1``, ``dump``, 7 done, 8 running, 24:9 cycles of the last run
   * - 0x0011
     - ``INJ_LANE``
     - RW
     - 0 arm, 3:1 kind (1 lane ``A`` bit, 2 lane product bit, 3 checksum S bit, 4 checksum W bit), 7:4 lane, 10:8 tap, 15:11 bit, 18:16 pass, 32:19 sample, 40:33 block number bits 7:0. Fires once, then clears arm
   * - 0x0012
     - ``INJ_MEM``
     - RW
     - 0 arm, 1 memory (0 state, 1 dump), 10:2 address, 16:11 first bit, 22:17 second bit, 23 flip both. Flips the code word of the next write to that address, then clears arm
   * - 0x0013
     - ``INJ_TMR``
     - WO
     - 4:0 register, 9:5 bit, 11:10 copy. Each write flips that copy once
   * - 0x0014
     - ``STATE_BLOCK``
     - RO
     - 15:0 block number whose start-of-block state the last state read returned, 16 torn
   * - 0x1000 + a
     - dump memory word ``a``
     - RW
     - corrected data. Writes land only in the configuration area, ``a`` < 120
   * - 0x2000 + 8c + w
     - state word ``w`` of channel ``c``
     - RO
     - start-of-block state of the block being replayed, from bank ``b``

An event that comes in the cycle of a write of 1 to its ``IRQ_STATUS`` bit is
kept, and the bit stays set.

The counters in ``COUNTS``, ``ECC`` and ``BLOCK_CYCLES`` stop at their largest
value. ``COUNTS.faults`` counts every judgement that raises ``fault``, also once
the fault state is set. ``COUNTS.recomputations`` counts each seventh pass when
it starts, also one that an overrun then abandons. ``STATUS.replaying`` is high
from the start of a block that is replayed until the block completes or is
abandoned. ``BLOCK_CYCLES`` counts from the cycle of the block start to the
completion of the block, about two cycles after the last store request.

Your state reads always come from the current bank ``b``. ``STATE_BLOCK`` is
latched at the first state word of a read frame. Between replays it names the
block after the last completed one. ``torn`` is set when ``b`` toggles, or when
an initialization write-back to the frame's channel is granted, at any time
from the frame's first word until the first word of the next state frame, so
read ``STATE_BLOCK`` right after the frame. It is also set when such a
write-back was under way at the first word. A torn frame may mix banks or
states, or may not be the start-of-block state of the block named, so read it
again. Before the first state frame after ``rst_n`` or a BIST, ``torn`` has no
meaning.

The ``INJ_LANE`` sample is 16 x word + the index of the sample in the word,
counted from the start of the pass. Kind 1 flips the bit of ``A`` before sample
``s`` is added, and kind 2 flips the bit of the product of sample ``s``.
Products are 5 bits wide. Kinds 3 and 4 ignore the lane. A bit beyond the width
of its register, tap 6 or 7, a kind other than 1 to 4, or a lane of ``LANES``
or more with kind 1 or 2 still fires and clears arm, but flips nothing.

``INJ_MEM`` memory 0 flips the next write to that address in either state bank,
the store bank first if both are written in one cycle. The writes that clear
the memories are never flipped. With flip both set and the two bit numbers
equal, that bit is flipped once.

.. list-table:: ``INJ_TMR`` register numbers
   :header-rows: 1

   * - Number
     - Register
   * - 0
     - ``CTRL.run``
   * - 1
     - soft reset counter
   * - 2
     - fault state
   * - 3
     - ``PPS_PERIOD``
   * - 4
     - block number
   * - 5
     - pass counter
   * - 6
     - replay word address
   * - 7
     - lane-load counter
   * - 8
     - fill word counter
   * - 9
     - ring write pointer
   * - 10
     - ring release pointer
   * - 11
     - ``RD_PTR``
   * - 12
     - front-end word toggle edge detector
   * - 13
     - state bank ``b``
   * - 14
     - mismatch count of the block

Memory access order
-------------------

The dump memory is shared by your reads and writes, the loads of configuration
words and the record writes. Bank ``b`` of the state memories is shared by
loads, initialization write-backs and your state reads. Stores go to the other
bank and are never held up. When the core and the host ask for one memory in
the same cycle and the host was not served last, the host goes first, so a host
access waits for at most one core access. On the dump memory a configuration
load goes before a record write, although the sequencer never lets them meet.
The outcome of a host write that meets a load of the same word depends on that
order, and the tags tell you which block used it.

Interrupts and fault
--------------------

``irq`` is high while any ``IRQ_STATUS`` bit is set whose ``IRQ_ENABLE`` bit is
also set. Bit 0 is set only when a completed block releases at least one
record. ``fault`` is high while the fault state is set. The fault state is set
by the rules under Protection and cleared only by a reset. Once either output
rises it stays high for at least 128 ``clk`` cycles (1.07 us), even if its cause
is cleared sooner.

Time base
---------

The time counter counts ``clk`` cycles from 0 to ``PPS_PERIOD`` and wraps.
``pps_out`` is high while the counter is below ``PPS_WIDTH``. It is driven from
a register clocked by ``clk`` with no logic after it. Writing ``PPS_PERIOD``
restarts the counter at 0. A rising edge on ``tcap`` captures the counter, the
block number and the fill word index into ``TCAP`` and sets ``IRQ_STATUS`` bit 6.

Memory BIST
-----------

A rising edge on ``bist_start``, or writing 1 to ``CTRL`` bit 2, starts the BIST.
The core datapath is held in reset while it runs and the contents of all seven
memories are lost. The BIST runs March C- (``w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; r0``) with the backgrounds 0x00 and 0x55 on all seven memories at
once. ``bist_done`` falls when the BIST starts and rises when it ends, after
fewer than 30,000 ``clk`` cycles. ``bist_pass`` is then high if every memory
passed. Both hold until the next start. After the BIST the chip clears the
memories as after reset.

The BIST resets the replay engine as ``rst_n`` does, and the block count
restarts at the first complete word after the BIST ends. The ring, ``RD_PTR``,
``COUNTS``, ``ECC``, ``BLOCK_CYCLES``, ``CH_ERR``, the pending initializations,
the fault state and ``STATE_BLOCK`` are cleared, and bank ``b`` is 0.
``IRQ_STATUS`` (to which the BIST adds bit 7), ``IRQ_ENABLE``, ``CTRL.run``,
the time base, ``TCAP``, ``INJ_LANE`` and ``INJ_MEM`` are kept.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 200 ns
     - Clears every flip-flop at once in all three domains. ``clk`` logic is released at the third rising ``clk`` edge after ``rst_n`` rises, and ``fe_clk`` logic at the third rising ``fe_clk`` edge. The chip then clears the state and dump memories (512 cycles). Register accesses are served at once. Memory writes wait until the clearing ends, and memory reads return zero until then
   * - soft reset
     - 16 ``clk`` cycles, timed by the chip
     - Resets the replay, fill, checksum, checker, ring and status logic in ``clk``, and clears ``IRQ_STATUS``, ``TCAP``, ``INJ_LANE``, ``INJ_MEM``, ``COUNTS``, ``ECC``, ``BLOCK_CYCLES`` and the fault state. It keeps ``CTRL.run``, ``IRQ_ENABLE``, ``PPS_PERIOD``, ``PPS_WIDTH``, the time counter, the memories, state bank ``b``, ``STATE_BLOCK``, the per-channel flags, the BIST results and every crossing. Channels therefore resume from their latest stored state while the block count restarts. A host access that arrives during it is served when it ends, and a memory read returns zero
   * - ``spi_cs_n`` high
     - 50 ns
     - Resets the SPI frame logic only. A frame in progress is abandoned. A partial word is dropped

After ``rst_n`` rises the SPI frame logic stays in reset until ``spi_cs_n`` has
been high for 50 ns with ``rst_n`` high, so start your first frame at least
50 ns after ``rst_n`` rises and keep ``spi_cs_n`` high until then. A frame that
is running when ``rst_n`` rises is ignored to its end. No interface accepts a
transfer while the logic behind it is in reset.

Overrun
-------

The buffer pairs swap every 1,023 words whatever the replay is doing. If a
block swaps in while the previous block is still being replayed, an overrun is
counted and sets ``IRQ_STATUS`` bit 2, whatever ``CTRL.run`` is. The old block
is abandoned once its pending records are written and a running store or
write-back burst has ended. Its unreleased records are discarded, the state
bank does not toggle, and the new block, which is replayed only if ``run`` is
1, starts from the same start-of-block state. At 120 MHz a block takes at
most 116,000 of its 120,000 cycles, so an overrun needs a clock below
specification.
