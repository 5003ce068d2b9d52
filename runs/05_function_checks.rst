First function checks
=====================

After the testbench passed on the RTL, sign-off's coverage and mutant checks
were run on commit a6e4267 (``signoff run --only mutants,coverage -j 8``).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 129 s
   FAIL  mutants      1 of 2 items passed, 773 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Coverage of lines and branches passes. The mutant check misses both bars: 24 of
30 over all modules (85% needed) and 12 of 20 in control logic (70% needed).
The survivors, each of which needs a directed test, are these.

====  ==========================  =============================================================
No.   Place                       Change that no run caught
====  ==========================  =============================================================
4     sample_broadcast.sv:75      ``valid_three`` never reset
7     dump_writer.sv:221          constant in ``step >= 3'd6``
12    secded_decode.sv:47         one constant of the syndrome table
18    time_base.sv:78             one bit of the ``capture`` reset value
20    reset_sync.sv:42            one term of the voter stuck at 0
25    clock_gate.sv:10            test enable stuck at 0
96    dump_writer.sv:172          ``replaced`` bit 1 on discard
101   corr_lane.sv:113            ``gate_enable = clear`` stuck at 1
104   block_sequencer.sv:506      ``finishing_burst`` stuck at 0
106   corr_lane.sv:199            ``c_prev`` load condition stuck at 0
109   block_sequencer.sv:621      ``SOURCE_DUMP`` case match stuck at 1
110   state_store.sv:150          ``host_served_last`` stuck at 1
====  ==========================  =============================================================

The miss stands in signoff/pending until these tests exist. Three of them need
a case the bench can't make today: the voter term (20) and the clock gate test
enable (25) show only under an upset or in scan mode, and the fairness flag
(110) needs a host read that meets a load on the state memory.

A second run on commit b4cb455 (the pipelined checker and the local injection
copies, ``make ci`` in a clean clone, ``-j 12``) gave 25 of 30 over all modules
(3 others proved equivalent) and 14 of 20 in control logic, which meets the
control bar. Survivors 20 (the voter term) dropped out of the draw, the rest of
the table stands. Coverage passed again in 106 s, and the bench runs took 42 s.

Directed tests for the survivors
--------------------------------

The testbench gained checks for what the survivors change at the pads. A soft
reset must clear ``TCAP``, ``INJ_LANE`` and ``INJ_MEM`` (survivor 18). Every one
of the 64 code bits of a dump word is flipped once and must be corrected
(survivor 12). The overrun run now abandons four blocks with a stretched clock,
on the fourth write-back slot of lanes 1 and 5 in pass 1, between the read of
word B and the write-back of lane 4, and while the writer collects a record.
The state in bank ``b`` and the records of the next block must then hold the
whole initialized state (survivor 104). The run also rewrites word B 1 to 4
cycles after its read and reads a state frame across a write-back. Each of
these checks was seen to fail on a copy of the RTL with the fault put in by
hand (the three survivors, a pending flag cleared when word B returns, and
``torn`` not set by a write-back).

The mutant check was run again on commit 4ce000f
(``signoff run signoff/kankan_corr.toml --only lock,design,bench,mutants -j 3``).
The draw was the same as in the run before it.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 70 s
   FAIL  mutants      2 of 3 items passed, 999 s
           fail pending/*: nothing fails under the pending row kankan_corr:mutants: remove the row
   all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control pass 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

==============================  ===========  ===========
Run                             all modules  control
==============================  ===========  ===========
commit 63da897, before          25 of 30     14 of 20
commit 4ce000f, with the tests  27 of 30     15 of 20
==============================  ===========  ===========

The pending row was removed. The eight survivors left change nothing at the
pads, for these reasons.

====  ==========================================================================
No.   Why no run can see it
====  ==========================================================================
4     ``valid_three`` loads ``valid_two``, which is reset, at the first ``clk`` edge of any reset, and every reset lasts many cycles while the lanes that read it are held too
7     ``write_cursor`` reaches 3 only in a cycle with ``step`` at 6 or more, so ``step >= 4`` and ``step >= 6`` agree there
25    the test enable matters only in ``scan_mode``, and the gate enable already covers every cycle in which a lane register would change
96    ``replaced`` is used only in pass 6 and is cleared by the pass start that always follows a discard
101   the same as 25, with the gate open in every cycle
106   a lane never takes a phase word while a valid sample is in its stages, so ``chip_previous`` holds either way
109   ``config_read_uncorrectable`` pulses only in the cycle of a configuration word's return, so the other sources still see zero
110   a load burst leaves the state memory free at least every seven cycles, so a host read waits a few cycles at most, well inside the SPI turnaround
====  ==========================================================================

The bench runs took 24.6 s together in that run (``rtl_simulation_s``, the sum
of the ten runs' wall times in sign-off's build), against 24.3 s before the new
checks. The first block of every model-driven run and of the overrun run now
fills with ``clk`` at half rate, since nothing is replayed before it is
complete, and the abandoned blocks of the overrun run take 8,300 to 16,600
cycles each instead of a full replay. The 42 s and 58 s of the earlier records
were measured with 12 jobs beside other work. About 1.3 s of each run goes to
every millisecond of replay and 0.6 s to a millisecond with the engine idle, so
the replayed blocks of the five model-driven runs are most of the total.

The seven survivors left by the release run at 3c0dea0 (4, 7, 96, 101, 106,
109 and 110) were traced again in runs/21. The reason given above for 110 was
incomplete. A host read that waits behind a write-back burst also decides
whether a frame that meets its channel's write-back is marked torn, which you
can see at the pads. The overrun run now checks that case and catches 110. The
other six change no output, for the reasons that runs/21 gives.
