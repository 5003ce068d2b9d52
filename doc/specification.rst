Kankan-CORR specification
=========================

Kankan-CORR is a radiation-tolerant GNSS L1 correlator in IHP SG13G2. It takes
2-bit I and Q samples from an RF front-end at 16.368 Msps, correlates them in
``LANES`` lanes at 120 MHz and hands code-epoch correlations to a navigation
computer over SPI. Each one-millisecond block of samples is replayed up to seven
times: six passes serve ``6*LANES`` channels and a seventh recomputes a channel
that the checksum found wrong. ``LANES`` is 6, for 36 channels.

What you see at the pads and registers is in the interface document. This page
gives the units, their boundaries and their pipelines, the clocks and resets,
the floorplan and power grid, and the budgets that the design must keep.

Design overview
---------------

The design is one flat level, ``kankan_corr``, which holds the pad ring and
``corr_core``. Samples flow from west to east across the die.

1. ``fe_capture`` packs sixteen 4-bit samples into a 64-bit word in ``fe_clk``
   and holds it in a register. Three toggles announce the word to ``clk``.
2. ``sample_buffer`` writes the word into the fill pair of sample buffers. A
   word arrives every 16 x 120 / 16.368 = 117.3 ``clk`` cycles, so one held
   register is enough. After word 1,022 the pairs swap and ``block_start`` is
   sent to the replay engine.
3. ``block_sequencer`` replays the block in up to seven passes. For each pass it
   loads ``LANES`` channel states from ``state[b]`` and the configuration words
   from ``dump``, streams the 1,023 words through ``sample_broadcast`` into the
   lanes, and stores the states into ``state[1-b]``.
4. Each ``corr_lane`` correlates one sample per cycle. ``checksum_unit`` adds
   the lanes' registered products in the same cycle, and ``pass_checker``
   compares the sums with the lanes' ``A`` at the end of the pass.
5. ``dump_writer`` writes a record at each code epoch into the ring in ``dump``.
   The records of a block are released, and ``irq`` can rise, when the block
   completes.
6. You read the records, write configuration words and read start-of-block
   states through ``spi_target`` and ``host_regs``.

The sample buffers sit on the west, next to the front-end pads. The state and
dump memories sit on the east, next to the host pads. The lanes fill the north
half around ``checksum_unit``, and the sample word climbs to them through the
center channel between the two macro columns.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``kankan_corr``
     - all
     - pad ring and ``corr_core``
   * - ``corr_core``
     - all
     - reset synchronizers, test clock muxes, ``fe_capture``, ``sample_buffer``, ``spi_target``, ``host_regs``, ``time_base``, ``mbist_ctrl`` and ``replay_engine``
   * - ``replay_engine``
     - ``clk``
     - ``sample_broadcast``, ``corr_lane`` (``LANES`` instances), ``checksum_unit``, ``pass_checker``, ``block_sequencer``, ``state_store``, ``dump_store``, ``dump_writer``
   * - ``fe_capture``
     - ``fe_clk``
     - sample packing, held word, three word toggles
   * - ``sample_buffer``
     - ``clk``
     - toggle synchronizers and voter, fill counter, block number, ``sbuf0`` to ``sbuf3``, replay read port
   * - ``spi_target``
     - ``spi_sck`` and ``clk``
     - SPI frame logic, request and reply crossings
   * - ``host_regs``
     - ``clk``
     - register file, host memory access, soft reset timer, interrupts and ``fault`` hold
   * - ``time_base``
     - ``clk``
     - time counter, ``pps_out`` register, ``tcap`` capture
   * - ``mbist_ctrl``
     - ``clk``
     - March C- sequencer broadcasting to the seven collars
   * - ``sram_512x64``
     - ``clk``
     - macro ``RM_IHPSG13_1P_512x64_c2_bm_bist``, its pin-edge registers, the capture clock gate and its ``mbist_collar``
   * - ``tmr_reg``
     - any
     - three flip-flops per bit, voted, next state from the voted value
   * - ``secded_encode``, ``secded_decode``
     - none
     - Hsiao (64,56) code
   * - ``sync_2ff``, ``reset_sync``, ``clock_gate``, ``clock_mux``
     - any
     - wrappers of synchronizers, clock gate cell and test clock mux

Memory wrapper
--------------

``sram_512x64`` registers every functional input at the pin edge and captures
``A_DOUT`` in a register at the pin edge. A read requested in cycle ``t`` (the
request inputs are sampled at the end of cycle ``t``) reaches the macro at the
end of cycle ``t+1`` and its data is in ``read_data`` from cycle ``t+3``.
``read_data`` holds until the next read. ``A_DLY`` and ``A_BM`` are tied high,
and ``A_CLK`` and ``A_BIST_CLK`` share the clock net.

The 64 capture flip-flops have no load enable and no multiplexer in front of
them, so each ``A_DOUT`` pin reaches its flip-flop through buffers only. They
are clocked through a ``clock_gate`` that opens only for the edge after a read,
functional or BIST. Its enable is a flip-flop set in the cycle in which the
macro reads, and the captured word then holds while the gate is closed. The
gate's test enable is ``scan_mode``, as in the lanes, so the gate is open
while the chains shift and capture. The capture flip-flops keep their
asynchronous clear by ``rst_n`` and read zero after reset.

.. list-table:: ``sram_512x64`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, chip reset
   * - ``scan_mode``
     - in
     - 1
     - test enable of the capture clock gate
   * - ``request``, ``write``
     - in
     - 1
     - access in this cycle, write if ``write``
   * - ``address``
     - in
     - 9
     - word address
   * - ``write_data``
     - in
     - 64
     - word to write
   * - ``read_data``
     - out
     - 64
     - capture register at the pin edge, valid from cycle ``t+3``
   * - ``bist_enable``
     - in
     - 1
     - BIST owns the macro (drives ``A_BIST_EN`` through a register)
   * - ``bist_request``, ``bist_write``, ``bist_address``, ``bist_data``
     - in
     - 1, 1, 9, 64
     - BIST access, timed as the functional one
   * - ``bist_compare``, ``bist_expect``
     - in
     - 1, 64
     - given two cycles after the read request, compare the read's data with ``bist_expect`` when it arrives
   * - ``bist_clear``
     - in
     - 1
     - clear the fail flag
   * - ``bist_fail``
     - out
     - 1
     - sticky miscompare flag

The collar registers the BIST inputs once, at the pin edge, so a BIST access has
the same latency as a functional one.

Replay engine
-------------

``replay_engine`` is the correlation datapath and its memories. Its ports are
the boundary between the engine and the periphery in ``corr_core``.

.. list-table:: ``replay_engine`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - chip reset of ``clk`` (``rst_n`` synchronized), also asserted during BIST
   * - ``datapath_rst_n``
     - in
     - 1
     - chip reset or soft reset or BIST
   * - ``scan_mode``
     - in
     - 1
     - test enable of the lane clock gates and of the capture clock gates of the state and dump memories
   * - ``run``
     - in
     - 1
     - ``CTRL.run``
   * - ``memory_clear``
     - in
     - 1
     - one-cycle pulse, clear state and dump memories (after BIST)
   * - ``block_start``
     - in
     - 1
     - one-cycle pulse from ``sample_buffer`` when a block has swapped in
   * - ``block_number``
     - in
     - 16
     - number of the block that ``block_start`` announces, held until the next one
   * - ``replay_request``, ``replay_word``
     - out
     - 1, 10
     - read word 0 to 1,022 of the replay pair
   * - ``replay_data``
     - in
     - 64
     - the word, valid three cycles after the request
   * - ``inject_lane``
     - in
     - 41
     - ``INJ_LANE`` bits 40:0
   * - ``inject_lane_fired``
     - out
     - 1
     - pulse when the lane injection fired
   * - ``inject_mem``
     - in
     - 24
     - ``INJ_MEM`` bits 23:0
   * - ``inject_mem_fired``
     - out
     - 1
     - pulse when the memory injection fired
   * - ``upset_strobe``, ``upset_register``, ``upset_bit``, ``upset_copy``
     - in
     - 1, 5, 5, 2
     - ``INJ_TMR`` write, to every ``tmr_reg``
   * - ``host_read_pointer_write``, ``host_read_pointer``
     - in
     - 1, 8
     - ``RD_PTR`` write
   * - ``host_dump_request``, ``host_dump_write``, ``host_dump_address``, ``host_dump_data``
     - in
     - 1, 1, 9, 56
     - host access to the dump memory, held until acknowledged
   * - ``host_dump_done``, ``host_dump_read_data``
     - out
     - 1, 56
     - pulse with the corrected read data
   * - ``host_state_request``, ``host_state_first``, ``host_state_address``
     - in
     - 1, 1, 9
     - host read of a state word of bank ``b``. ``first`` marks the first word of a frame
   * - ``host_state_done``, ``host_state_read_data``
     - out
     - 1, 56
     - pulse with the corrected read data
   * - ``status``
     - out
     - bundle
     - every read-only field of ``STATUS``, ``RING``, ``RD_PTR``, ``COUNTS``, ``ECC``, ``CH_ERR_LO``, ``CH_ERR_HI``, ``BLOCK_CYCLES`` and ``STATE_BLOCK`` except the block number, as separate ports named after the fields
   * - ``event_released``, ``event_overflow``, ``event_overrun``, ``event_mismatch``, ``event_fault``, ``event_uncorrectable``
     - out
     - 1 each
     - one-cycle pulses for ``IRQ_STATUS``
   * - ``fault``
     - out
     - 1
     - voted fault state
   * - ``bist_*``
     - in and out
     - as ``sram_512x64``
     - BIST bus to ``state0``, ``state1`` and ``dump``, ``bist_fail[2:0]`` back

Host accesses to the dump and state memories wait while the memories are being
cleared and while ``datapath_rst_n`` is low, and are then served. A read served
that late misses the SPI turnaround, so the SPI target returns zero. Per-channel
flags (``CH_ERR``, the pending initialization), the memory clearing and the host
ports are reset by ``rst_n`` alone. Everything else in the engine is reset by
``datapath_rst_n``.

Replay pipeline
---------------

The sequencer requests replay word ``w`` every 16 cycles. The word is in the
pin-edge register of its macro three cycles after the request (stage 1 of the
plan's data flow), passes two registers of ``sample_broadcast`` (stages 2 and 3)
and is loaded into each lane's word register (stage 4). The sequencer sends a
sample index and a valid bit down the same broadcast pipeline, so every lane
sees the same sample in the same cycle. A lane reads its 16 samples from the
word register in the 16 cycles that follow the load. The next word arrives
exactly as the last sample of the previous one is used.

Inside a lane, the NCO and code state advance once per valid sample. The lane
registers the carrier index and chips, then the wiped sample, then the six
products as ``valid ? product : 0``, and adds the registered products into
``A``. The checksum unit takes the same registered products, so S, W and every
``A`` see the same samples. An epoch flag travels with the sample to the
accumulator stage, so the dump that it triggers includes its sample.

At an epoch the lane moves ``P + A - E`` into ``P`` and marks a dump as pending.
``dump_writer`` collects pending dumps in lane order, writes three record words
and clears ``P`` and the pending mark. At the end of a pass the sequencer waits
for every pending dump, then stores ``P + A - E``. Epochs of one lane are at
least 8,000 cycles apart, which is far more than a collection takes.

A lane's clock gate is open on every edge at which the lane loads, clears,
collects a dump or takes an injection, and while a valid sample is in its
stages. It closes one cycle after ``valid`` falls. ``A`` is cleared at each
load with the clock running, and a gated lane's product registers hold zero.

Pass sequence
-------------

For each pass the sequencer does, in order:

1. wait for pending dumps, then store the previous pass's lanes to the write
   bank (five words a lane);
2. judge the previous pass from the checker once the dump writer is idle, so
   that every record of that pass is written before the pass can raise a
   fault;
3. load the channels of this pass (configuration A and B from the dump memory,
   five state words from bank ``b``, with initialization write-back);
4. stream 1,023 words while the checksum accumulates;
5. let the checker form its sums.

The store and the judgement of the last pass of the block follow the stream.
The seventh pass is added only if a channel was marked. ``BLOCK_CYCLES`` counts
from the ``block_start`` cycle to the completion of the block, about two cycles
after the last store request.

Checker
-------

At the end of a pass the checker reads the lanes' ``A`` one lane per cycle and
forms ``sum A`` (24 bits) and ``sum (k+1) A`` (26 bits) for each tap. Each tap
adds one lane per cycle into carry-save sums that start from minus the
checksum's S and W, so no cycle holds more than two full-adder levels. The sums
are resolved with 13-bit split adders, and the search for the failed lane, the
check on every tap and the judgement each take a register stage of their own.
dS is sign-extended to 26 bits before dW = (k+1) dS is tested, and the table of
the interface document is applied. The result is ready ``LANES`` + 8 cycles after
the last product, 14 cycles at six lanes. The sequencer waits for it, and the
lanes and the checksum hold their sums until the judgement.

The injection fields of ``INJ_LANE`` are held by the register while it is armed,
so the lanes and the checksum unit register them a cycle ahead of the strobe.
This keeps one register from driving the bit decode of every lane.

Triple modular redundancy
-------------------------

``tmr_reg`` keeps three copies of each bit. Each copy loads the next state
computed from the voted value, or the voted value itself when not enabled, so a
single upset is scrubbed in one cycle. The upset inputs flip one copy of one bit
for one cycle, for tests from the pads. The copies carry ``keep`` so synthesis
does not merge them, and placement keeps them 20 um apart.

.. list-table:: ``tmr_reg`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock and asynchronous reset to ``RESET_VALUE``
   * - ``enable``, ``next``
     - in
     - load ``next`` when ``enable``
   * - ``value``
     - out
     - voted value
   * - ``upset_strobe``, ``upset_register``, ``upset_bit``, ``upset_copy``
     - in
     - flip copy ``upset_copy`` of bit ``upset_bit`` when the register number matches ``ID``

Parameters are ``WIDTH``, ``ID`` (the ``INJ_TMR`` number, 31 for none) and
``RESET_VALUE``.

Small wrappers
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flip-flops, parameter ``WIDTH``
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``scan_mode``, ``rst_n_out``
     - three synchronizer chains voted, asserted at once, released at the third edge; ``rst_n`` itself when ``scan_mode``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sg13g2_slgcp_1``
   * - ``clock_mux``
     - ``clk_func``, ``clk_test``, ``select_test``, ``clk_out``
     - ``sg13g2_mux2_1``, selected by ``scan_mode``
   * - ``secded_encode``
     - ``data[55:0]``, ``code[63:0]``
     - data in 55:0, check bits in 63:56
   * - ``secded_decode``
     - ``code[63:0]``, ``data[55:0]``, ``corrected``, ``uncorrectable``
     - syndrome, single-bit correction

Clocks and crossings
--------------------

The three clocks are asynchronous to each other. Every crossing carries a
toggle or a level through ``sync_2ff`` and a data word that is held stable
until the synchronized strobe has captured it. No data bit is synchronized
by itself.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Synchronizer
     - Held data
   * - front-end word, ``fe_clk`` to ``clk``
     - three toggles, one per copy, voted after synchronization, edge detector in ``tmr_reg``
     - three ``sync_2ff``
     - 64-bit word in ``fe_capture``, stable for 16 ``fe_clk`` cycles (977 ns, 117 ``clk`` cycles), captured into the write-data registers of the fill macro
   * - SPI request, ``spi_sck`` to ``clk``
     - toggle
     - ``sync_2ff`` in ``clk``
     - command, address and 56-bit write word, stable until the next request, at least one 56-bit word later
   * - SPI reply, ``clk`` to ``spi_sck``
     - level of the request answered
     - ``sync_2ff`` in ``spi_sck``
     - 56-bit read word, written only for the latest request and stable until the next request
   * - ``tcap``, ``bist_start``
     - level, rising edge detected in ``clk``
     - ``sync_2ff``
     - none, the capture registers are in ``clk``
   * - ``rst_n`` release
     - asynchronous assertion, synchronous release
     - ``reset_sync`` in ``clk`` and in ``fe_clk``, each three chains voted
     - none
   * - SPI frame reset
     - asserted by ``rst_n`` or ``spi_cs_n`` high, released by the fall of ``spi_cs_n`` while ``spi_sck`` is low
     - none, timed as recovery against ``spi_sck``
     - an armed flag in ``clk``, cleared by ``rst_n`` and set from ``spi_cs_n`` through ``sync_2ff`` once it has been high for 50 ns, so the first frame after ``rst_n`` starts at least 50 ns after ``rst_n`` rises
   * - ``irq``, ``fault``, ``bist_done``, ``bist_pass``
     - levels from ``clk`` registers, held at least 128 cycles
     - on the board
     - none

A word read over SPI must be back before the first data edge, sixteen
``spi_sck`` periods (800 ns) after the address is complete. The request takes
three ``clk`` cycles to cross, the memory access waits for at most one core
access and takes three cycles plus one for the decoder, and the reply takes two
``spi_sck`` edges, about 25 + 67 + 100 = 192 ns.

Each request carries the level of the request toggle after it, and
``host_regs`` returns that level with the reply. ``spi_target`` keeps a reply
only if it names the latest request, and every new request sets the reply
level to that of the request before it, so a write or an overtaken read is
never taken for the next read's reply. The SPI side loads the held word while
the synchronized reply level equals its request toggle, and zero otherwise.
``host_regs`` serves a register access at once and a memory access once the
memory access before it is answered. A memory access that any newer request
overtakes while it is out loses its reply.

In ``scan_mode`` the ``clock_mux`` instances put the ``fe_clk`` and ``spi_sck``
domains on ``clk``, so every chain shifts on one clock and the crossings are
ordinary paths. The muxes are off the functional path timing in ``func`` and
``bist``, where ``scan_mode`` is a constant 0.

Clock-gated banks
-----------------

The library has no flip-flop with a load enable, so a register that holds its
value would need a multiplexer from its own output in front of every bit, and
its clock pins would toggle on every edge. A bank of registers in ``clk`` that
loads in few cycles therefore takes its clock through a ``clock_gate`` whose
enable is the bank's load condition, and loads on every edge of the gated clock.
A priority chain such as a clear over a load gives the gate the OR of both
conditions, and the reset stays asynchronous, so a bank resets with its gate
closed.

A bank of N flip-flops whose load condition is high in a share d of the cycles
takes a gate when

::

   N x (r - d) x 25.6 fJ  >  21.9 fJ + d x 14.9 fJ,   and   N >= 8

where 25.6 fJ is the clock-pin energy of a scan flip-flop per cycle, 21.9 fJ
that of the closed gate, 14.9 fJ the gate's output arc when open (typical
corner, 1.2 V) and r the share of ``clk`` edges that reach the bank without
the gate (1, or the lane gate's duty inside a lane). The energy rule alone
pays from one flip-flop at d = 0 and needs 14 at d = 0.9. The lower bound of
eight keeps narrow state and flags on their hold logic, since each gate adds a
node to the clock tree and a clock gating check. The duty d is measured over
the workload run (``make duty``).

Over the workload run every gated bank loads in at most 6.3% of the edges of
its clock (the lanes' word register and code generators), and the BIST
controller's address counter, also gated, loads in 38% of the cycles of the
BIST run. Banks that load in most cycles keep their form: the
lanes' phase registers and stage data (duty 0.999), the checksum unit's sum
and carry registers (0.83) and the sequencer's load slot (0.999).

These registers are never gated, whatever their duty:

* the copies inside ``tmr_reg`` and the three front-end toggle copies. Their
  voted feedback scrubs an upset in every cycle, and one gate shared by the
  three copies would let a single upset of its enable load all three at once,
  so that ``PPS_PERIOD`` would take the SPI data word or ``fill_counter`` would
  skip a word. The layout check traces the clock of every copy back to its pad
  and fails on any clock gate in the way.
* ``sync_2ff``, ``reset_sync`` and every register in ``fe_clk`` or
  ``spi_sck``.
* ``PPS_WIDTH``, whose reset value is not zero. Note that a simulator starts a
  gated flip-flop that sees no edge of its reset without that value.

A gate sits beside its bank, and the clock tree balances the gated flip-flops
to the latency of the ungated ones, so that a path between a gated and an
ungated register sees the same skew as any other. Inside a lane a bank's gate
takes ``clk`` with the lane gate's enable ANDed into its own, so that no gate
sits behind another. In ``scan_mode`` the test enable opens every gate, so the
chains shift as before. In ``bist`` the collar's banks load from the BIST
controller's bus through their own gates, which open on the controller's
request and compare strobes.

Resets
------

Every flip-flop on a chain has an asynchronous clear. In ``scan_mode`` each
internal reset is replaced by ``rst_n``, which the tester holds high during
shift.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone it
     - Released
   * - ``rst_n`` low
     - 200 ns, more than three ``fe_clk`` periods (183 ns), so every chain of both reset synchronizers is clear before the release
     - clears all three domains, both ends of every crossing and the per-channel flags, then clears the state and dump memories (512 cycles)
     - in ``clk`` at the third rising edge, in ``fe_clk`` at the third rising edge, in the SPI frame logic when ``spi_cs_n`` has been high for 50 ns and falls
   * - soft reset
     - 16 ``clk`` cycles, timed by ``host_regs``, longer than the replay read pipeline (3), broadcast (2), lane stages (4) and a record write (3)
     - resets the replay, fill, checksum, checker, ring and status logic in ``clk``, and nothing that holds a transfer between clocks
     - at the end of the count, after which a waiting host access is served
   * - ``spi_cs_n`` high
     - 50 ns, one ``spi_sck`` period
     - resets the SPI frame logic, abandons a frame and drops a partial word
     - at the fall of ``spi_cs_n``

The order after ``rst_n`` is ``clk`` first (25 ns), then ``fe_clk`` (up to
183 ns), then the SPI frame logic at your first frame. The front-end word
toggles start equal on both sides, so the first word after the release is
neither lost nor repeated. A soft reset keeps bank ``b``, the per-channel flags
and the BIST results. If it comes before an initialization write-back is
confirmed, the pending flag is given back and the next load initializes the
channel again.

Protection
----------

.. list-table::
   :header-rows: 1

   * - Protection
     - Covers
     - Does not cover
   * - checksum (S, W) and checker
     - the accumulation of every lane's products into ``A`` during a pass, and its own S and W (a difference in one of them alone)
     - the NCOs, the code generators, the product registers, ``P``, ``E``, the sample broadcast, the dump writer and the records after they are written
   * - SEC-DED, Hsiao (64,56)
     - every word of ``state0``, ``state1`` and ``dump`` from write to read, one bit corrected, two detected
     - the sample buffers, the pin-edge registers before encoding and after decoding, three or more bits in one word
   * - TMR (``tmr_reg``)
     - the registers listed under ``INJ_TMR``, the front-end sample counter of ``fe_capture`` (which ``INJ_TMR`` does not reach), the three front-end toggles with their synchronizers and edge detector, and both reset synchronizers
     - the SPI frame logic (a failed frame is repeated by you), the time counter and ``pps_out`` register, the lanes and the sequencer's copies of configuration words
   * - recomputation in the seventh pass
     - one failed lane a block, from the unchanged start-of-block state
     - a second mismatch in the block, which raises ``fault``

An upset in a sample buffer changes one sample of one block, which moves a
correlation by at most 4 in 16,368 and is not worth a code. An upset in the
time counter moves ``pps_out`` until you rewrite ``PPS_PERIOD``.

Protocol model
--------------

The channel-state and record protocol and the load pipeline were model-checked
in Murphi before the sequencer was written. ``make model`` generates each
verifier with rumur, compiles it and runs it.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (2 threads)
   * - ``channel_protocol``, the messages between sample buffer, sequencer, dump writer, memories and host
     - one channel, one regular pass and the seventh pass, two state words, three ring slots, up to two epochs a pass
     - 12,775,760
     - 203 s
   * - ``load_pipeline``, the store, judge and load pipeline cycle by cycle with read latency 3 and the host arbitration
     - two lanes of two state words, one pass boundary, store delayed up to 4 cycles
     - 252,419
     - 10 s

Both check ownership (a lane is loaded only after it is stored and checked,
the recompute writes only the failed pass's own slots), data (the recompute
starts from the failed pass's start state and frequency word, no host write of
word B is lost, a state frame is coherent or torn), order (records are released
only when their block completes and never overwritten before you read them),
and deadlock (a block always completes, the ring always drains, a boundary ends
within 17 cycles with the host asking every cycle).

The models settled these rules.

1. The pending initialization flag is cleared in the cycle that word B is read,
   and a write of word B granted in any later cycle sets it again. Clearing it
   when the data returns loses a write that lands in the three cycles between.
2. An initializing lane writes its five state words back to bank ``b`` instead
   of reading them, so it uses the same five slots.
3. ``STATE_BLOCK.torn`` is also set when an initialization write-back to the
   frame's channel is granted from the frame's first word until the first word
   of the next state frame, or was under way at its first word. Without this a
   frame can return word 0 of the new state and word 1 of the old one.
4. An overrun takes effect only after the dump writer has written its pending
   records and after a running store or write-back burst has ended (at most
   five cycles). A record still in flight would otherwise land in the new
   block's part of the ring, and a cut write-back would leave bank ``b`` with a
   mixed state. An overrun between the read of word B and the first write-back
   gives the pending flag back. Bank ``b`` does not toggle.
5. The seventh pass loads the marked channel's state from bank ``b`` with the
   mark's copies of words A and B, enable included. It reads neither word B nor
   the pending flag, which stays set for the next block.
6. The seventh pass writes its first two records of the channel into the ring
   slots of the failed pass's records of that channel. Further records,
   including one that the failed pass dropped, are appended if there is room.
7. A lane of the new pass is loaded only after the checker and the store have
   read it. The store waits for the pending dumps and can start after the
   loads, and without this stall it stores the new pass's state.
8. The host goes first on a memory only if it was not served last. If it
   always went first, a host asking every cycle would stop the load.

``channel_protocol`` leaves out a second channel (its traffic meets the first
only at other addresses and took the run past five minutes), the record sums
(a record stands for them by whether it came from a failed pass), soft reset,
``CTRL.run``, the SEC-DED outcomes and a mismatch in the seventh pass.
``load_pipeline`` leaves out the ring, the record writes and the ECC decoder.
The full sizes, with six lanes of five words, are covered by the testbench.

Floorplan
---------

The die is square with 48 pads, twelve a side. Utilization counts standard
cells (fill, decap and tap cells aside) and macros, over the core less the
300 x 300 um reserved corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - macros
     - 7 x 784.48 x 191.34 um
     - 1.051 mm2
   * - standard cells
     - 68,263 cells at six lanes after synthesis, counted with their scan twins and without synthesis buffers
     - 1.19 mm2
   * - core area for 52%
     - (1.051 + 1.19 x 1.15) / 0.52 + 0.09 reserved corner, with 15% for the clock tree and repair
     - 4.74 mm2
   * - core side
     - square root, rounded up to 30.24 um steps of the site and row grid
     - 2,177.28 um
   * - sign-off's utilization
     - cells and macros over the whole core
     - 48.9% at placement, against 49.9% over the core less the corner
   * - ring stack a side
     - 180 um I/O cell + 70 um bond pad with a 5 um neck to the cell + 65 um to the die edge, plus the core ring and spacing
     - 362.88 um
   * - die side
     - 2,177.28 + 2 x 362.88
     - 2,903.04 um
   * - pad pitch
     - die less two corners (2 x 180 um) and the outer 140 um a side, over 12 pads of 80 um
     - about 199 um

The table gives the figures of placement 03. The pipelined checker of placement
04 added about 5,000 cells, and the same formula then gave a 2,237.76 um core
and a 2,963.52 um die. With the clock-gated banks the same formula, from
the gated netlist's own area, gives the 2,207.52 um core and 2,933.28 um
die of the current floorplan (run record 23). The first plan counted 31,000 cells and 0.90 mm2, for a
core near 1.96 mm and a die near 2.7 mm. The first synthesis gave 2.2 times that count at six lanes, so
the core and die were sized again from its area (placement 03 in the run
records).

The macros stand in two columns in the south half, flush with the west and east
core edges, so the center channel is 2,207.5 - 2 x 784.5 = about 639 um wide (669 um at placement 04, 608 um at placement 03). Each
macro has every pin on one long edge. A pair of macros faces its pin edges
across a strip of 150 um that holds both macros' pin-edge registers, hold
buffers, BIST collars and scan logic, all within 60 um of a pin edge.

.. list-table::
   :header-rows: 1

   * - Column, north to south
     - Pin edge
     - Strip contents
   * - west ``sbuf3``
     - south
     - strip between ``sbuf3`` and ``sbuf2``, their registers and collars
   * - west ``sbuf2``
     - north
     -
   * - west ``sbuf1``
     - south
     - strip between ``sbuf1`` and ``sbuf0``, their registers, collars and ``fe_capture``
   * - west ``sbuf0``
     - north
     -
   * - east ``state1``
     - south
     - strip between ``state1`` and ``state0``, their registers and collars
   * - east ``state0``
     - north
     -
   * - east ``dump``
     - south
     - strip between ``dump`` and the core edge, its registers, collar, ``spi_target``, ``host_regs`` and ``time_base``

The west column is 4 x 191 + 2 x 150 = 1,064 um tall and the east column
3 x 191 + 2 x 150 = 873 um. The lanes fill the band above them and the center
channel, around ``checksum_unit``, ``pass_checker``, ``block_sequencer`` and
``mbist_ctrl``, so that no lane is more than about 1 mm from ``checksum_unit``.
The two broadcast register stages stand in the center channel, one near the
macro strips and one at the foot of the lane band.

The 300 x 300 um northeast corner of the core holds no rows, has a placement
blockage, and has routing and fill blockage on Metal1 to TopMetal1. Only the
TopMetal2 straps of the grid cross it. Signals use Metal1 to Metal5, and so
do the signal ports. Each is drawn on its bond pad's Metal5 where it lies
over the I/O cell's pad pin, and carries its label there in the GDS. The
supply ports stay on the bond pads' TopMetal2, where the grid is fed.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - standard cell rails along every row
   * - Metal5
     - vertical straps over the rows and across every macro, where they meet the macros' Metal4 supply pins
   * - TopMetal1
     - vertical mesh, connected to Metal5 by via stacks
   * - TopMetal2
     - horizontal mesh and the core ring, fed by the six core supply pairs, the only layer over the reserved corner

Each side has at least one core pair, so no point of the core is more than half
a side from a feed. The static IR drop limit is 3% of 1.2 V, which is 36 mV on
VDD and 36 mV on VSS. The design is flat, so the whole 36 mV belongs to this
level. The drop is analysed in ``func`` with the workload's activity and in
``bist`` with the BIST run's activity. In ``bist`` all seven macros run every
cycle, about 77 mW or 64 mA in the south half, against under 1 mW of macro
power in ``func``, so the Metal5 straps over the macros are sized for ``bist``.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Margin
   * - block time
     - Seven passes of 16,368 stream cycles plus overhead must fit 116,000, so a pass may take 201 cycles of overhead. At a pass boundary, with a dump pending on each of ``LANES`` lanes, the writer takes about 10 x ``LANES`` cycles (five read-outs, a collect and three writes a record), the store 5 x ``LANES`` cycles on ``state[1-b]``, and the loads (2 x ``LANES`` configuration reads and 5 x ``LANES`` state slots, plus about 5 x ``LANES`` cycles when every lane initializes and waits for word B) start about 8 cycles behind the store. The read pipeline takes about 10 cycles to fill and at most one host access falls on each memory (an SPI word is 336 cycles). That is about 21 + 22 x ``LANES``, 153 cycles at 6 lanes, and about 80 for a seventh pass that recomputes one lane, so the worst block takes 6 x 16,521 + 16,448, about 115,570 cycles. The margins are measured on the worst block: every channel initialized, a seventh pass, an epoch on one of the last ten samples of every pass on every lane, and the host reading both memories without a pause
     - 441 to 448 cycles at 6 lanes (115,552 to 115,559) and 51 at 9 (115,949), so the budget holds for ``LANES`` 6 to 9. At 10 lanes the worst block takes 116,049 to 116,084 cycles, over the target
   * - BIST
     - March C- is 10 operations a word, 5,120 a background, 10,240 for two backgrounds on all seven macros at once, plus 3 cycles of read latency at each of the 12 element ends, about 10,280. One macro at a time would take 71,680
     - under 30,000
   * - SRAM read
     - ``A_CLK`` to ``A_DOUT`` is 6.42 to 6.56 ns at the slow corner, 6.9 ns with 5% derate, so 8.333 - 0.25 - 6.9 leaves 1.2 ns for wire, buffers and setup of the pin-edge register. At the fast corner it is 2.35 ns
     - about 0.5 ns, more if the macro clock is advanced
   * - SRAM input hold
     - hold at ``A_CLK`` is up to 1.08 ns (``A_DIN``) and 0.85 ns (``A_ADDR``) at the slow corner, 0.42 and 0.34 ns at the fast corner. With 0.05 ns uncertainty and about 0.35 ns clock-to-output, about 0.8 ns of hold buffers at the slow corner go between each pin-edge register and its pin, inside the strip
     - setup side keeps over 6 ns
   * - checksum
     - the weighted sum has 9 partial products at six lanes (weights 1 to 6 as shifts), the two carry-save words and the offset constant of the 5-bit products, 12 operands, five full-adder levels of two XOR delays (about 0.4 ns each at the slow corner), about 4 ns, plus 0.6 ns of register overhead and up to 1 ns of buffered wire
     - about 2.5 ns, measured at placement
   * - SPI
     - a block gives about 36 records of 3 words, one read burst of 108 words (6,088 bits), and 36 frequency updates as single-word writes (36 x 80 = 2,880 bits), plus ``RING``, ``RD_PTR`` and ``IRQ_STATUS`` frames (about 260 bits), about 9.2 Mbit/s of 20
     - about 54%
   * - state reads
     - a start-of-block snapshot of one channel is one frame of 5 words (320 bits), so you read them for the channels that you have just updated, not for every channel in every block
     - within the SPI margin
   * - ``pps_out``
     - pad in 0.2 ns, clock tree about 2 ns, clock-to-output 0.5 ns, wire 0.5 ns, 30 mA output pad 4.2 ns into 10 pF at the slow corner (beyond the pad's Liberty load limit, so an estimate), 7.4 ns against 12 ns
     - about 4.6 ns
   * - pads
     - signals 7 west, 8 east, 8 south, 3 north, 26 in all, and 22 supplies (six core pairs, five I/O pairs)
     - none
   * - IR drop
     - 36 mV per rail, analysed in ``func`` and ``bist``
     - measured at sign-off
