Worst block: a seventh pass with every channel initialized
==========================================================

The specification's block time target is at most 116,000 of the 120,000
cycles of a block, for the worst block that the design allows. The workload
run measured blocks of six passes only (98,834 cycles, runs/08). The
specification's budget puts the worst block at 115,059 cycles: a seventh
pass, every channel initialized and a dump pending on every lane at every
pass end. That block had never been run.

Workload
--------

The workload run (``+test=workload``, cases written by ``model/gen_cases.py``)
now makes that block in block 0 and keeps the rest of its traffic. Every
satellite and every search channel starts at the code phase that puts its code
epoch on sample 16,366 of each block, the second-last. Every lane therefore has
a dump pending when its pass ends, in every pass of every block. A code
Doppler of 6.5 kHz moves an epoch by 0.07 samples a block, and the generator
stops if any record of the run comes from another sample. An upset of ``A``
(``INJ_LANE`` kind 1) then fails one lane in each of blocks 0, 1 and 2.

=====  =============  =================  ===========================
Block  Failed lane    Recomputed on      Initialized channels
=====  =============  =================  ===========================
0      4, in pass 2   lane 5             all 36
1      1, in pass 5   lane 2             none
2      5, in pass 0   lane 0             none
3      none           no seventh pass    none
=====  =============  =================  ===========================

Lane 5 is the slowest place for a recomputation, because the seventh pass can
load it only after the store of pass 5 has read every lane. The run now ends in
block 4 and reads ``BLOCK_CYCLES`` there, so ``FIGURE block_cycles`` is the
longest of blocks 0 to 3.

The reference model still checks the run: all 144 records of blocks 0 to 3,
two state frames, ``COUNTS`` (one mismatch and one recomputation in each of
blocks 0 to 2), ``STATUS`` during the seventh pass of block 0 and the
``fault`` pad. Because the run now arms lane upsets, it no longer makes its
end-of-run check that ``COUNTS`` holds no mismatch. The model's counts check
the same thing, and drift and inject_tmr_ecc keep that end-of-run check.
Because every epoch now falls on the second-last sample, the workload has no
mid-block epochs any more. The inject runs and drift have them, and the
design review table now names those runs for R3.

Measuring the phases
--------------------

``make bench-phases`` builds the testbench inside a monitor
(``tb/phases/block_phases_tb.sv``) that follows the sequencer's phase and store
steps and prints the cycles of each phase of every completed block. It reads
signals inside the chip, which the sign-off bench may not do, so it is not
listed in ``design.json``. It fails when its run fails or no block completes
(seen with ``PHASES_RUN=bist``). The phases of a block add up to
``BLOCK_CYCLES`` within one cycle.

Results
-------

From ``make bench-phases`` at commit ec255d8:

.. code-block:: text

   PHASES block 0 (number 0): 115556 cycles, 7 passes
   PHASES block 1 (number 1): 115367 cycles, 7 passes
   PHASES block 2 (number 2): 115367 cycles, 7 passes
   PHASES block 3 (number 3): 98963 cycles, 6 passes
   FIGURE block_cycles 115556
   BENCH PASS

Block 0 is the worst block. Its passes, in cycles:

====  =====  =====  ======  =====  ========  =====  =====  ========  ======
Pass  Load   Prime  Stream  Drain  Writer    Store  Judge  Boundary  Pass
====  =====  =====  ======  =====  ========  =====  =====  ========  ======
0     73     3      16,368  10     58 (6)    34     13     69        16,512
1     80     3      16,368  10     58 (6)    34     13     69        16,519
2     80     3      16,368  10     58 (6)    34     13     71        16,521
3     78     3      16,368  10     58 (6)    34     13     69        16,517
4     80     3      16,368  10     58 (6)    34     13     69        16,519
5     80     3      16,368  10     58 (6)    34     13     69        16,519
6     40     3      16,368  10     13 (1)    14     13     38        16,448
====  =====  =====  ======  =====  ========  =====  =====  ========  ======

Load runs from the first load slot to priming, and prime from there to the
first replay request. Drain runs from the last replay request to the pass end,
writer from the pass end until the store may start (records in parentheses),
store from there to its last read, and judge from the pass end to the
checker's result. Boundary runs from the last replay request to the next load,
or to the end of the block, and covers the drain and the writer. The store
runs under the next pass's loads. Pass 2 took two cycles more to read the mark.
Two cycles pass from the block start to the first load.

Against the specification's budget for a pass at six lanes:

===========================  ===========================  ==========================================
Phase                        Budget                       Measured, block 0
===========================  ===========================  ==========================================
stream                       16,368                       16,368 in each of seven passes
read pipeline                about 10                     10 to the pass end, then 3 of priming
writer, a dump on each lane  3 x ``LANES`` = 18           58 for six records, 13 for one
store                        5 x ``LANES`` = 30           34, under the next loads
loads                        42 slots, about 5 behind     80, of which 30 wait for word B and 8 for
                             the store                    the store; 40 in the seventh pass, 28 of
                                                          them waiting for the store of lane 5
host accesses                at most one on each memory   none met a load or a record write
checker                      ready 14 after the last      13 after the pass end, under the writer
                             product
overhead of a pass           21 + 8 x ``LANES`` = 69      144 to 153 in passes 0 to 5, 80 in pass 6
block                        7 x 16,437 = 115,059         115,556
margin to 116,000            about 940                    444
===========================  ===========================  ==========================================

In blocks 1 to 3, where no channel is initialized, the loads take 50 cycles
and a pass 121.

Cause
-----

The block meets the target, but two phases take much longer than the
budget allows, and the margin is less than half of the budgeted one.

The dump writer collects one lane at a time. A record reads the lane's five
words over the shared read bus (words 2, 3, 4, 1 and 5), collects the lane
and writes three record words, the last one after word 5 has arrived. The next
lane starts only when that write is granted, so a record takes about ten
cycles. The budget counted only the three writes. Six records hold the store
back by 58 cycles after the pass end.

An initializing lane writes back its five state slots only after word B has
returned from the dump memory, five cycles after its read, because the
decision to skip the write-back (enable clear or an uncorrectable word) and
the built words 0 and 1 come from word B. That costs five cycles a lane, 30
a pass. The budget took write-backs to be as fast as reads.

Both are the frozen RTL working as written, and at six lanes the worst block
stays under 116,000, so the RTL was not changed. The same rates give about
115,830 cycles at eight lanes and about 116,100 at ten, over the target.
These figures are estimates, scaled from the six-lane phases (writer about
9.7 cycles a lane, loads 12 a lane plus 8 with initialization), because the
model and the testbench run at six lanes only. The specification's budget
claims 700 cycles of margin at ten lanes. A writer that read the next lane
while it wrote the last record would bring a record close to the five cycles
of its read-out.

Before and after
----------------

=======================================  ===================  ===================
Workload run                             commit 0d18b38       commit 2cb3744
=======================================  ===================  ===================
blocks in ``FIGURE block_cycles``        0 to 2               0 to 3
blocks with a seventh pass               none                 0, 1 and 2
channels initialized in the worst block  36                   36
records written after a pass end         none                 6 a pass, 1 in pass 6
overhead of a pass, worst block          100, 125 in pass 5   144 to 153, 80 in pass 6
``FIGURE block_cycles``                  98,834               115,556
margin to 116,000                        17,166               444
workload run, wall time                  3.3 s                4.4 to 5.5 s
=======================================  ===================  ===================

Sign-off's function checks passed on the new workload (``signoff run
signoff/kankan_corr.toml --only lock,design,bench,coverage,mutants -j 3`` at
commit ec255d8, 15 min 54 s on three cores):

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 953 s
   figures: bench_block_cycles=1.1556e+05 bench_bist_start_ns=27113 bench_bist_end_ns=1.1253e+05 bench_bist_cycles=10251

The mutants caught were 27 of 30 and 15 of 20 in control logic, with the
same eight survivors as in runs/05. A run of ``--only bench,goals`` judged
the goal: ``bench_block_cycles: 1.1556e+05 (at most 1.16e+05)``, pass (its
``die_area_um2`` item had no layout to read). The lock check was not
applicable in this working copy. With ``tb/run.sh`` on three cores the ten
runs took 21.4 s, the workload 4.4 s, against 22.6 s and 3.3 s before.

Not covered
-----------

- No host access met a load, a store or a record write at a pass boundary in
  this run. The SPI target asks for at most one memory word in 336 cycles and
  the host waits behind at most one core access, so a boundary can lose at
  most one cycle to the host, at most seven cycles a block. This bound is
  derived, not measured.
- ``LANES`` other than 6 was not run. The eight- and ten-lane figures above
  are estimates.
- The phases were measured on the RTL only. Netlist simulation of the new
  workload (sign-off's gatesim) was not run here.
- The workload's activity, from which sign-off takes power and the static
  drop in ``func``, changed with the run: a seventh pass in three of its
  blocks, one more block and another synthetic sky. Power was not run again.
- Blocks with an uncorrectable word or a full ring were not timed. Both
  leave work out, an idle lane or a dropped record, so neither should be
  longer.
