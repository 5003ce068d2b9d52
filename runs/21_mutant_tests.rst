Directed tests for the surviving mutants
========================================

The mutant check of the release run at 3c0dea0 caught 28 of 30 mutants over
all modules and 15 of 20 in control logic, and left seven survivors without a
directed test (runs/05 and runs/20). The draw was repeated on e2400a2
(``signoff run signoff/kankan_corr.toml --only lock,design,bench,mutants -j 4``)
and gave the same seven. Each one was traced from its place in the RTL to the
pads. One of them changes what you can see at the pads and now has a check in
the bench. The other six change no output under any legal input sequence, for
the reasons given below. The RTL and the draw were left as they were.

Host order on bank b (survivor 110)
-----------------------------------

With ``host_served_last`` stuck at 1 in ``state_store``, a host state read
waits until the load port is free, instead of going first when it was not
served last. The Kankan-CORR interface promises (Memory access order) that a
host access waits for at most one core access, and (Registers) that
``STATE_BLOCK.torn`` is set when an initialization write-back to the frame's
channel is granted during the frame or was under way at its first word. No run
asked for a state frame while a write-back of its own channel was running, so
the wait never showed.

The overrun run rewrites word B of channel 33 in block 4 just after the load
reads it, so block 5 initializes the channel again in pass 5. The run now asks
for the channel's state frame so that its first word meets the third of the
five write-back words (``ReloadWriteBackCycle`` in the bench, from the replay
timing of this design), and it expects the frame torn. In the mutant the host
is served after the burst, the frame holds the whole new state and is not
marked torn, and the run fails:

.. code-block:: text

   [6586.312 us] overrun: ask for the state of channel 33 while its write-back runs in block 5
   BENCH FAIL overrun at 6707345.448 ns: STATE_BLOCK of a frame asked for during its channel's write-back is 0x5, expected 0x10005
   BENCH FAIL overrun: 1 checks failed

The check extends an existing run, so the bench keeps its ten runs. The frame
is asked for 0.69 ms into block 5, while the run already waited for 0.7 ms into
that block before its last checks, so the overrun run took 2.25 s against 2.22 s
before.

Survivors with no effect at the pads
------------------------------------

====  ==============================================  ===========================================================================
No.   Change                                          Why every input sequence gives the same outputs
====  ==============================================  ===========================================================================
4     ``valid_three`` of ``sample_broadcast`` has no  It differs from the reset value only until the first ``clk`` edge of a
      reset                                           reset, when it loads ``valid_two``, which is reset. Its only reader is
                                                      ``lane_sample = sample_valid && enabled`` in each lane, and ``enabled``
                                                      shares the same reset. Even with ``scan_mode`` high, where the datapath
                                                      reset is ``rst_n`` itself and can end without a ``clk`` edge, the lanes
                                                      leave reset disabled and ignore the stale bit.
7     ``step >= 3'd6`` becomes ``step >= 3'd4`` in    ``write_cursor`` moves from 2 to 3 only on a grant or skip of a ready
      the dump writer's end of collection             word, and word 2 is ready only at step 6 or later. ``step`` saturates at
                                                      7, so ``write_cursor`` is 3 only with ``step`` at 7. ``dump_store``
                                                      grants a record write only in a cycle that requests it.
96    bit 1 of ``replaced`` held at 0 outside a       The bit differs only after the second replacement of the seventh pass.
      discard                                         A third collection would then replace again, but the seventh pass loads
                                                      one lane, and a lane has at most two epochs in a pass. Between epochs
                                                      there are 1,023 code steps, which take at least 8,184 samples with the
                                                      25-bit code frequency word, so a third epoch would fall beyond sample
                                                      16,367. ``pass_begin`` clears ``replaced`` before the next seventh pass.
101   lane 0's clock gate always open                 The gate enable names every condition in which a gated register
                                                      changes. In a cycle with it low, the product registers are already zero
                                                      (a nonzero product comes with ``valid_product`` set), so ``A`` keeps its
                                                      value, ``fold_is_epoch`` is already clear, and the registers that do
                                                      move (``index_word``, the sample, carrier and chip stages) are read only
                                                      under a valid bit that is loaded at the same edge as their data.
106   lane 5's ``chip_previous`` ignores the phase    The difference needs a phase word load in a cycle with a valid sample in
      word load                                       the lane's word stage. Loads end before the stream reaches the lanes:
                                                      ``PRIMING`` waits for the return pipe, and the last word of the last
                                                      lane is in place at least four cycles before the first sample.
109   ``return_failed`` takes                         The change shows only when ``config_read_uncorrectable`` is high while
      ``config_read_uncorrectable`` for every         a word from another source returns. That flag is the registered decode
      source but a state word                         of a configuration read, five cycles after its grant, which is exactly
                                                      where the return pipe carries that read's ``SOURCE_DUMP`` slot. A soft
                                                      reset clears both the pipe and the flag's register.
====  ==============================================  ===========================================================================

These arguments were checked with Yosys and ABC on copies of the modules
outside the repository, in which the mutation was put in by hand. Each check
starts from any state and judges only after a reset, with every other input
free. The properties state the cycle in which the mutant can differ, proved
unreachable by ``pdr``, or compare both designs in a miter. They are not checks
of the project.

====  ========================================================  ======================================  =============================
No.   Model                                                     Result                                  Model seen to fail
====  ========================================================  ======================================  =============================
7     ``dump_writer``, grant only with a request: active,       proved, 0.02 s                          with a grant without a request,
      write cursor 3 and step 4 or 5 unreachable                                                        frame 8
7     miter of both ``dump_writer`` copies                      undecided after 300 s of ``pdr``
101   miter of lane 0 with the gate as a clock enable and of    proved, 15 s                            with ``fold_add`` left out of
      the lane with the gate open, all lane inputs free                                                 the enable, frame 6
106   sequencer, broadcast and lane 5: a phase word load with   proved, 43 s                            a valid sample in the word
      a valid sample in the word stage unreachable                                                      stage is reached, frame 55
109   sequencer and ``dump_store`` without its macro: an        proved, 0.03 s (also with the clearing  the flag meeting a returning
      uncorrectable configuration flag with a returning word    shortened to four words)                configuration word is reached,
      of another source unreachable                                                                     frame 11
====  ========================================================  ======================================  =============================

Survivor 4 needs a reset that ends without a ``clk`` edge, which a cycle model
of the asynchronous resets can't express, and survivor 96 needs the code
oscillator's epoch spacing over a whole pass, which no bounded run from reset
reaches. Both rest on the reasoning above alone.

Results
-------

The whole function check was run with the new check in place (commit 8b2086b,
whose RTL and bench are those of d790685)
(``signoff run signoff/kankan_corr.toml --only lock,design,bench,coverage,mutants -j 4``).

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 591 s
   all pass 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   110,control,caught,test=overrun,"rtl/state_store.sv:151: core.engine.states.host_served_last stuck at 1 ..."

Coverage is 99.5% of lines and 98.4% of branches, as in the release run. The survivors are now
4, 7, 96, 101, 106 and 109. The bench time is sign-off's ``rtl_simulation_s``,
the sum of the ten runs' wall times. The overrun run took 2.25 s against 2.22 s,
so the rest of the difference is the load on the shared machine.

==========================================  ===========  ===========  ========================
Run                                         all modules  control      bench runs together
==========================================  ===========  ===========  ========================
release run at 3c0dea0                      28 of 30     15 of 20     25.2 s
e2400a2, before                             28 of 30     15 of 20     18.2 s
d790685, with the new check                 28 of 30     16 of 20     17.7 s
==========================================  ===========  ===========  ========================

What is left open
-----------------

- The six survivors stay in the draw and count against the bars. Sign-off's
  own proof did not decide them within its time, and no test can catch them.
- The check of survivor 110 rests on this design's replay timing. A first
  word asked for before the write-back also gives a torn frame, so if the
  timing moves earlier the check passes without testing the order. If it
  moves later, the frame is not torn and the run fails.
- Sign-off's gate simulation was not run on d790685, for which no netlist
  had been built. The changed overrun run was built by hand from the commands
  that sign-off's gate simulation wrote in the release run at 3c0dea0, whose
  RTL is the same, on that run's synthesized and final netlists. It passed on both, from all ones and
  from three random starts (16 to 19 s a run). The other nine runs did not
  change.
