Release run at 4082989: the clock tree change, a clock split on the routed database, and the whole sign-off run
===============================================================================================================

runs/18 left one sign-off miss, clock slew at the typical corner, and a
change to the clock tree stage judged at the tree only. This record gives
the release run of that change, a drivers-stage rule that the routed
layout then called for, and the whole sign-off run of the final layout.

How the run was made
--------------------

The release folder is a clean clone with an empty home folder and build
folder, made at bc8567a for runs/18 and moved forward since; every stage
ran on eight threads (``THREADS=8``) and no stamp was written by hand.

- At 12c11b9 (the clock tree change) make ran the clock tree, global route
  and detailed route again; placement and the stages before it were kept
  with "inputs unchanged".
- On that routed database the state0 SRAM's clock pin read 0.332 ns of
  slew at the slow corner (below). The drivers stage took a clock rule at
  2c835c3, and the folder, moved to that commit, ran the drivers stage and
  every later stage to GDS (``make final``).
- While ``make final`` was in its modes stage, the folder moved to
  4082989, which only empties ``signoff/pending``, a file that no stage
  reads. ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``
  then ran the whole sign-off run and the own checks on that commit.

No flow file differs between 2c835c3 and 4082989, and none that a stage
before the drivers stage reads differs from 12c11b9, so make's content
stamps kept those stages as that commit's.

Stage times, eight threads
--------------------------

==============  ==========  ==================================================================
Stage           Time s      Result
==============  ==========  ==================================================================
clock tree      88          94 groups of far sinks given a leaf buffer; setup +0.054 ns,
                            hold +0.110 slow and +0.044 ns fast (placement estimate)
global route    999         0 overflow; setup -0.013 ns, hold +0.026 ns fast (estimate)
detailed route  2,300       0 violations
drivers         1,149       236 nets over the bounds, 167 sized, 42 buffers; 1 clock net split
modes           2,405       two rounds: ``func`` hold, then ``shift`` hold
antennas        3,041       99 nets over the ratio, three passes, 412 diodes, none left
finish          192
GDS             157
==============  ==========  ==================================================================

Synthesis to placement are those of runs/18 (60 and 587 s). From the clean
clone the stages of this layout add up to 10,581 s (176 minutes).

Estimate against extraction
---------------------------

The routed database (``5_route``) was extracted by the drivers stage and
timed in ``func`` with ``flow/mode_timing.tcl``, once on that extraction
and once on the SPEF that global routing wrote of its own estimate (the
script of runs/18, run again on this folder):

=====================================================  ==========  ==========  ===========
Parasitics on the same netlist                         Setup slow  TNS slow    Hold fast
=====================================================  ==========  ==========  ===========
estimate in the global route stage (grt_summary)       -0.013      -0.013      +0.026
estimate, its SPEF timed again by mode_timing.tcl      +0.145      0           +0.015
extraction of 5_route, slow and fast views             -0.059      -0.085      -0.027
=====================================================  ==========  ==========  ===========

The estimate of the global route stage predicts the extracted setup slack
within 0.046 ns (0.267 ns in runs/18), on the optimistic side this time.
Its SPEF, read back, is 0.204 ns optimistic. In runs/18 the SPEF was the
close one and the estimate in memory was 0.255 ns pessimistic; between
the two runs the difference between the estimate in memory and its own
SPEF has the same sign and a similar size (0.16 and 0.26 ns), and its
cause is still not found. Net by net, the slow estimate against the slow
extraction (``scripts/compare_parasitics.py``, 38,097 nets of over 5 fF):

::

   compare_parasitics: estimate 0.05 to 0.1 pF: 3783 nets, median 0.986, 10th percentile 0.791, 90th 1.151, largest 1.43
   compare_parasitics: estimate 0.1 to 0.2 pF: 1659 nets, median 0.988, 10th percentile 0.764, 90th 1.169, largest 1.46
   compare_parasitics: estimate 0.2 pF and over: 675 nets, median 0.989, 10th percentile 0.807, 90th 1.145, largest 1.47

Clock slew on the routed tree
-----------------------------

The clock pins' slew was read on the extraction of ``5_route`` at the
slow corner (a script outside the flow, over every ``CLK``, ``A_CLK``
and ``A_BIST_CLK`` pin, 10,603 in all). The tree change had done its
work on the nets of runs/18, but one net was new:

=====================================================  ===========
Clock pin                                              Slew, slow
=====================================================  ===========
``core.engine.states.state0/macro/A_CLK``              0.332 ns
``core.engine.states.state0/macro/A_BIST_CLK``         0.332 ns
``core.engine.states.state0/capture_gate.gate/CLK``    0.237 ns
next worst, ``lane[0]`` ``code_phase[10]_reg``         0.122 ns
=====================================================  ===========

All three sit on ``clknet_leaf_5_core.bist.clk``: a buf_8 beside the
state0 SRAM drove its pins 70 um away and, 520 um south, the input of a
far leaf buffer that the tree change had placed beside its group
(``clkbuf_far_leaf_7``). The routed branch to it took 0.274 of the net's
0.299 pF. The tree's estimate had read at most 0.168 ns on any sink: the
far leaf rule moves far sinks off a net but leaves the wire to their new
buffer on it.

The drivers stage now splits such nets on the routed database. Every
clock pin over 0.18 ns at the slow corner marks its net (the slow corner
reads about 1.4 times the typical one, 0.387 against 0.272 ns on the worst
sink of runs/18, so 0.18 ns stands for about 0.13 ns against the
150 ps limit); the loads more than 150 um from the driver move to a new
buf_8 beside it, and a net whose loads are all near or all far has its
driver sized to 16. A trial of the stage on this routed database, on six
threads, split that one net and left no clock pin over 0.122 ns after
extraction (the SRAM's A_CLK 0.088 ns). The release folder's drivers
stage did the same, and the modes stage's database read the same worst
pins (0.122, 0.107 and 0.101 ns at the slow corner).

Hold and setup in every mode
----------------------------

Worst slack of each check on the extraction of each database (ns;
electrical counts misses other than the output pads and SRAM outputs):

================  =====  =========  ========  =========  =========  ===========  ==========
Database          Mode   Setup      Recovery  Hold       Hold       Removal      Electrical
                         slow       slow      slow       fast       fast         slow, fast
================  =====  =========  ========  =========  =========  ===========  ==========
5_drivers         func   +0.031     +1.535    +0.061     -0.019     +0.623       0, 0
5_drivers         shift  +18.209    none      -0.128     -0.150     none         0, 0
5_drivers         bist   +0.031     +1.535    +0.061     -0.019     +0.623       0, 0
5_modes_1         func   +0.034     +1.536    +0.160     +0.050     +0.623       0, 0
5_modes_1         shift  +18.209    none      -0.128     -0.150     none         0, 0
5_modes_1         bist   +0.034     +1.536    +0.160     +0.050     +0.623       0, 0
5_modes_2         func   +0.034     +1.536    +0.160     +0.050     +0.623       0, 0
5_modes_2         shift  +18.217    none      +0.160     +0.050     none         0, 0
5_modes_2         bist   +0.034     +1.536    +0.160     +0.050     +0.623       0, 0
6_final           func   +0.016     +1.515    +0.154     +0.047     +0.624       0, 0
6_final           shift  +18.211    none      +0.154     +0.047     none         0, 0
6_final           bist   +0.016     +1.515    +0.154     +0.047     +0.624       0, 0
================  =====  =========  ========  =========  =========  ===========  ==========

Round 1 (``func``, hold alone) changed 89 cells and routed 178 nets
again; round 2 (``shift``, hold alone) changed 56 cells and routed 112
nets. ``shift`` hold at the drivers stage (-0.150 ns fast) was twice that
of runs/18 (-0.071 ns). The antenna diodes then took 18 ps of setup and
3 ps of hold.

Setup is met with 16 ps at the slow corner, against 202 ps in runs/18. The
worst path runs from ``core.engine.states.read_macro[3]_reg`` to
``core.engine.sequencer.state_read_uncorrectable_reg``; its launch clock
arrives 3.661 ns after the edge and its capture clock 2.830 ns, and a
nand2b_2 (``_16178_``) drives 0.247 pF at 1.20 ns of slew on it, under
the drivers stage's 1.5 ns bound. The register tree of ``clk`` spreads its
arrivals over 1.06 ns at the slow corner (clock tree report of the tree
stage), and this path has most of that spread against it.

Final database
--------------

95,931 cells (fillers and decap cells aside) in 1,540,436 um2; the picture
is ``layout_release_4082989.png``.

Sign-off
--------

The whole sign-off run (``make signoff``, record run, eight cores) ended:

::

   PASS  design, size, structure, bench, equiv, crossings, placement, antenna, coverage,
         parasitics, electrical, slack, corners, clocks, constrained, sdc, exceptions,
         power, routing, grid, macros, gatesim, ir, rtl, mutants, goals
   PASS  lvs          22 of 22 items passed, 3038 s
   PASS  drc          3 of 3 items passed, 6135 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kankan_corr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the workspace; CI
compares it. Sign-off's figures (``report.json`` of the run):

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
setup slack, slow, every mode               +0.0156 ns (``read_macro[3]_reg`` to
                                            ``state_read_uncorrectable_reg``)
hold slack, fast / typical                  +0.0465 / +0.0883 ns
recovery, slow / removal, fast              +1.515 / +0.624 ns
clock slew, typical                         78.6 ps, 0 of 10,585 pins over 150 ps
port skew, ``shift``, slow                  1.228 ns of 1.5 ns (``core.front_end.partial[11]_reg``)
clock skew (sign-off's figure)              1.779 ns
power, ``func``, typical                    88.22 mW (clock 39.5 mW)
static drop                                 0.919% on VSS (11.0 mV), 0.882% on VDD
DRC, LVS, antenna                           0 violations; 319,754 instances compared
placed cells, utilization (whole core)      95,931; 51.7%
mutants                                     28 of 30, 15 of 20 in control logic
==========================================  ==========================================

The flow's own timing of ``6_final`` (+0.016 ns setup, +0.047 ns hold)
equals sign-off's to the picosecond, as in runs/18. The port skew in
``shift`` grew from 1.02 ns (runs/18) to 1.23 ns of the 1.5 ns allowed:
the clock tree change gave far sinks a buffer of their own, and the scan
ports' registers are timed against the mean of all 10,583.

A release run of sign-off (``signoff run --release``) was started beside
the record run and was ended by the kernel's out-of-memory killer after
1,278 s, with two sign-off runs' DRC and LVS and the BIST run of the final
netlist on the machine at once (47 GB); its processes had been given the
highest out-of-memory score so that the record run would be kept. It was
started again once the record run had only DRC left, on eight cores, and
ended in 2,516 s (its DRC in 2,317 s):

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kankan_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed against the figures that the record run had just
written.

Own checks of ``make signoff``
------------------------------

After the sign-off run, ``make signoff`` runs the project's own checks on
the final database:

=======================  ======  ===========================================================
Check                    Result  What it read
=======================  ======  ===========================================================
scan-shift-final         pass    chains of 3,527, 3,528 and 3,528 flip-flops, 3,600 shift
                                 edges, 0 mismatches
xprop                    pass    four-state reset simulation of the RTL
check-layout             FAIL    48 passed, 3 failed (below)
power-bist               pass    115.5 mW in ``bist``, drop 1.32% on VSS and 1.12% on VDD
pad-list-check           pass    48 pads, 26 signals, the committed list matches the database
handoff                  pass    GDS, LEF, slow and fast Liberty, netlists, SPEF, SDC written
                                 and read back
=======================  ======  ===========================================================

The layout check failed on three rows:

::

   check: FAIL utilization (52.7% of the core less the corner, 50.6% to 52.0% at this stage) [utilization]
   check: FAIL sbuf0 ties and clock (0 ties wrong , A_CLK and A_BIST_CLK on one net 0) [sbuf0_ties_and_clock]
   check: FAIL dump ties and clock (0 ties wrong , A_CLK and A_BIST_CLK on one net 0) [dump_ties_and_clock]

**SRAM clock pins.** On the clock tree database of this run, ``dump``'s
``A_CLK`` hangs on ``clkbuf_far_leaf_10`` and its ``A_BIST_CLK`` on
``clkbuf_far_leaf_7``; ``sbuf0``'s on ``clkbuf_far_leaf_8`` and
``clkbuf_far_leaf_11``. The tree builder clusters macro clock pins four at
a time and had put the two pins of each of these macros on different nets;
the far-leaf step of 12c11b9 then gave each pin its own buffer. The
architecture keeps the two pins on one net because the macro's model times
``A_DOUT`` from ``A_CLK`` only. ``clkbuf_far_leaf_7`` is also the far load
whose 520 um branch gave the state0 SRAM its slew (above): it existed only
to clock ``dump``'s ``A_BIST_CLK``.

The clock tree stage now moves each SRAM's ``A_BIST_CLK`` onto the net of
its ``A_CLK`` after the far-leaf step, and removes a far leaf buffer that
is left without a load (commit 24ec59f). Run on this release run's placed
database, the stage joined the pins of both macros, removed
``clkbuf_far_leaf_7`` and ``clkbuf_far_leaf_11``, and read setup
+0.054 ns and hold +0.130 ns slow and +0.042 ns fast after repair (against
+0.054, +0.110 and +0.044 ns). It has not been routed.

**Utilization.** The final cells (fillers, decap and tap cells aside) take
1,540,436 um2: 1,257,140 of logic, 87,879 of clock tree, 175,519 of repair
and other buffers, 17,533 of antenna diodes and 2,368 of hold
buffers (a script outside the flow, by instance name). With the macros
that is 52.7% of the core less the reserved corner. The core was sized at
the freeze for 52% with 15% of cell area for growth; the tree, the repair
to 1.5 ns and 2,000 um from placement on, and the diodes took more. The
die is fixed by the specification's outline, so the flow has no fix for
this; the miss stands in the README.

BIST on the final netlist
-------------------------

``make bist-final THREADS=4`` on ``6_final.odb`` of this run (Verilator,
zero cell and wire delay, 1,891 s with the build):

::

   [27.110 us] bist: start BIST from the bist_start pad
   FIGURE bist_cycles 10251
   [112.533 us] bist: BIST took 10251 clk cycles at the pads
   [112.534 us] bist: check the results over SPI
   [147.532 us] bist: start BIST from CTRL bit 2
   [241.036 us] bist: BIST from CTRL ended 10248 clk cycles after the write
   [264.602 us] bist: restart BIST from the pad while the levels hold
   BENCH PASS
   BIST FINAL PASS build/flow/6_final.odb

Not run or not judged
---------------------

- The clock tree change of 24ec59f has not been routed or signed off. A
  clean clone at 622b998 ran it through global route on eight threads: the
  tree stage read the same figures as above (setup +0.054 ns, hold +0.130
  and +0.042 ns), and global route (964 s, no overflow left) read setup
  -0.063 ns after its second repair round but -0.435 ns (TNS -8.2 ns) on
  the final route, with hold +0.001 ns at the fast corner. The worst path
  runs through lane 3's code generator, where a nand3_1 (``_6976_``) drives
  0.093 pF at 1.27 ns of slew, under the drivers stage's 1.5 ns bound. The
  final route of runs/18 and of this record's run had read -0.139 and
  -0.013 ns; how far the drivers and modes stages close this one was not
  seen, since the session ended in detailed routing.
- No channel or end placement for the detours around the SRAM columns was
  tried.
- The cause of the difference between the global-route estimate in memory
  and its own SPEF was not found.
