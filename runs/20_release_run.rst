Release run at 3c0dea0: weak logic outputs in the drivers stage, the SRAM clock pins joined, and the whole sign-off run
=====================================================================================================================

runs/19 left the layout check failing on two SRAMs whose ``A_CLK`` and
``A_BIST_CLK`` hung on different clock nets (fixed in the clock tree stage
at 24ec59f and run to global route only), and on utilization. This record
gives the release run that took that fix through routing, the two flow
changes that global route then called for, the trials made beside the run,
and the whole sign-off run of its final layout.

How the run was made
--------------------

The release folder is a clean clone made at 622b998 with an empty home
folder and build folder; every stage ran on eight threads (``THREADS=8``)
and no stamp was written by hand.

- At 622b998 make ran synthesis to global route (runs/19 gives the tree
  and global route figures of that commit); the run stopped during
  detailed routing.
- Global route had read setup -0.435 ns on its final route (below). The
  folder moved to 3c0dea0, which changes the global route and drivers
  stages, and ``make final`` ran global route and every later stage to
  GDS; synthesis to the clock tree were kept with "inputs unchanged".
- ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` then
  ran the whole sign-off run and the own checks on that commit.

Stage times, eight threads
--------------------------

==============  ==========  ==================================================================
Stage           Time s      Result
==============  ==========  ==================================================================
clock tree      92          94 groups of far sinks given a leaf buffer, two left without load
                            removed, both clock pins of every SRAM on one net; setup +0.054 ns,
                            hold +0.130 ns slow and +0.042 ns fast (placement estimate)
global route    976         0 overflow; setup -0.455 ns (TNS -8.6), hold +0.001 ns fast
                            (estimate)
detailed route  2,871       0 violations; 77 nets over the antenna ratio, left to the
                            antenna stage
drivers         1,269       232 nets over the bounds, 1 weak repeater, 34 weak logic
                            outputs (8 sized to 2); 176 sized, 59 buffers; no clock pin over
                            0.18 ns
modes           2,760       two rounds: ``func`` hold, then ``shift`` hold
antennas        1,871       100 nets over the ratio, two passes, 452 diodes, none left
finish          153
GDS             136
==============  ==========  ==================================================================

Global route: the final route undoes the rounds
-----------------------------------------------

The stage repairs in two rounds on incremental routes with congestion
allowed, and then routed every net again from the start so that no
overflow could remain. At 622b998 and again at 3c0dea0:

===============================================  ===============  ==============
Point in the global route stage                  Setup slow, ns   Hold fast, ns
===============================================  ===============  ==============
after repair round 1                             -0.094           +0.010
after repair round 2                             -0.063           +0.051
final route from the start                       -0.435           +0.001
3c0dea0: setup repair on the final route         -0.455           +0.001
===============================================  ===============  ==============

The worst path after the final route runs through lane 3's code
generator (``code_frequency[1]_reg`` to ``generator_two[3]_reg``): a
nand3_1 (``_6976_``) drives 0.093 pF at 1.27 ns of slew and 1.07 ns of
delay, its single load a buf_8 223 um away. The library has no larger
nand3. Three trials from the tree database of this folder:

- Sizing only, on the final routes (eight threads): 15 cells sized up,
  setup -0.435 ns, unchanged.
- Setup repair with buffering on the final routes (the change that
  3c0dea0 carried): 27 endpoints, 10 cells sized and 6 buffers inserted,
  -0.423 ns before the changed nets were routed again and -0.455 ns
  after.
- The drivers stage's weak-output rule at global route, under
  incremental routing (four threads): the first change stopped the stage
  with ``EST-0104`` (inconsistent parasitics state).
- Keeping the rounds' routes when the last round leaves no overflow
  (four threads; the router writes a round's congestion report only where
  overflow remains, and none was written): setup -0.063 ns (TNS -0.29),
  hold +0.047 ns fast, 0 overflow. Detailed routing of that database
  (four threads, 5,125 s) ended with 0 violations; its later stages
  were not run.

The release run itself went on from -0.455 ns: the estimate at global
route had read 0.267 ns pessimistic against the extraction in runs/18, and
the weak output on the worst path is what the drivers stage of 3c0dea0
takes (below). The last trial is on main since 402a7a7 and has not been through
a release run.

Estimate against extraction
---------------------------

The drivers stage extracted the routed database (``5_route``) and timed
it in ``func``:

==============================================  ==========  ==========  ===========
Parasitics                                      Setup slow  TNS slow    Hold fast
==============================================  ==========  ==========  ===========
estimate in the global route stage              -0.455      -8.6        +0.001
extraction of 5_route                           -0.231      -4.2        -0.037
==============================================  ==========  ==========  ===========

The estimate is 0.224 ns pessimistic on setup (0.046 ns optimistic in
runs/19, 0.267 ns pessimistic in runs/18), and 0.038 ns optimistic on
hold.

Drivers stage: weak logic outputs
---------------------------------

The stage already sized or buffered every driver over 1.5 ns of slew or
0.30 pF at the slow corner, and weak buffers and inverters (size 1 or 2)
over 0.6 ns of slew on paths with under 0.5 ns of setup slack. 3c0dea0
adds logic cells and flip-flops under the same two bounds: each takes the
size of 2 where the library has it, and otherwise drives a buf_8 at its
output pin. Clock gates, latches, delay cells and ties are left out.

- A trial on the routed database of the release run at 4082989 (four
  threads) listed 23 such outputs, 7 sized and 16 buffered, and routed
  with 0 violations.
- In the release run the stage listed 34, sized 8 and buffered 26. Setup
  went from -0.231 ns on the routed database to +0.258 ns after the
  stage, at the slow corner on the extraction of each.

Hold and setup in every mode
----------------------------

Worst slack of each check on the extraction of each database (ns;
electrical counts misses other than the output pads and SRAM outputs):

================  =====  =========  ========  =========  =========  ===========  ==========
Database          Mode   Setup      Recovery  Hold       Hold       Removal      Electrical
                         slow       slow      slow       fast       fast         slow, fast
================  =====  =========  ========  =========  =========  ===========  ==========
5_drivers         func   +0.258     +1.749    +0.127     -0.025     +0.580       0, 0
5_drivers         shift  +18.175    none      -0.137     -0.152     none         0, 0
5_drivers         bist   +0.258     +1.749    +0.127     -0.025     +0.580       0, 0
5_modes_1         func   +0.258     +1.750    +0.160     +0.033     +0.580       0, 0
5_modes_1         shift  +18.175    none      -0.137     -0.152     none         0, 0
5_modes_1         bist   +0.258     +1.750    +0.160     +0.033     +0.580       0, 0
5_modes_2         func   +0.258     +1.750    +0.167     +0.050     +0.580       0, 0
5_modes_2         shift  +18.169    none      +0.167     +0.050     none         0, 0
5_modes_2         bist   +0.258     +1.750    +0.167     +0.050     +0.580       0, 0
6_final           func   +0.230     +1.765    +0.165     +0.045     +0.585       0, 0
6_final           shift  +18.179    none      +0.165     +0.045     none         0, 0
6_final           bist   +0.230     +1.765    +0.165     +0.045     +0.585       0, 0
================  =====  =========  ========  =========  =========  ===========  ==========

Round 1 (``func``, hold alone) closed hold in ``func`` and ``bist``; round
2 (``shift``, hold alone) closed the scan paths, and after it no check
failed in any mode. The antenna and finish stages then took 28 ps of
setup and 5 ps of hold. Setup at the slow corner is +0.230 ns against +0.016 ns in
runs/19.

From ``make final``'s start at 3c0dea0 (global route on) to the GDS took
167 minutes on eight threads.

Final database
--------------

96,072 cells (fillers and decap cells aside, antenna diodes counted) in
1,542,734 um2: logic 1,257,212, clock tree 87,808, repair and other
buffers 179,842 (of them hold buffers 2,400), antenna diodes 17,870 (a
script outside the flow that sums cell area by name and master). The
picture is ``layout_release_3c0dea0.png``.

Sign-off
--------

The whole sign-off run (``make signoff``, record run, eight cores) ended:

::

   PASS  design, size, structure, bench, equiv, coverage, crossings, placement, antenna,
         parasitics, electrical, corners, slack, exceptions, constrained, clocks, sdc,
         grid, power, macros, ir, routing, gatesim, rtl, mutants, goals
   PASS  lvs          22 of 22 items passed, 2246 s
   PASS  drc          3 of 3 items passed, 4420 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kankan_corr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the workspace; CI
compares it. Sign-off's figures (``report.json`` of the run):

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
setup slack, slow, every mode               +0.2299 ns (``read_macro[3]_reg`` to
                                            ``state_read_uncorrectable_reg``)
hold slack, fast / typical                  +0.0447 / +0.1011 ns
recovery, slow / removal, fast              +1.765 / +0.585 ns
clock slew, typical                         75.7 ps, 0 of 10,585 pins over 150 ps
port skew, ``shift``, slow                  1.244 ns of 1.5 ns (``core.front_end.partial[11]_reg``)
power, ``func``, typical                    88.14 mW (clock 39.4 mW)
static drop                                 0.923% on VSS (11.1 mV), 0.881% on VDD
DRC, LVS, antenna                           0 violations
placed cells, utilization (whole core)      96,072; 51.8%
mutants                                     28 of 30, 15 of 20 in control logic
==========================================  ==========================================

The worst setup path is the one of runs/19 (the state SRAM's read
register to the sequencer's uncorrectable flag); it gained 0.214 ns. The
flow's own timing of ``6_final`` (+0.230 ns setup, +0.045 ns hold) equals
sign-off's.

Own checks of ``make signoff``, in the order it runs them:

- ``scan-shift-final``: chains of 3,527, 3,528 and 3,528 flip-flops,
  3,600 bits compared on each, 0 mismatches, pass;
- ``xprop``: no output unknown after reset, pass;
- ``check-layout``: 50 passed, 1 failed, utilization ("52.7% of the core
  less the corner, 50.6% to 52.0% at this stage"). The SRAM clock pin
  items of runs/19 (``sbuf0`` and ``dump`` ties and clock) pass;
- ``power-bist`` (``signoff/kankan_corr_bist.toml --only lock,power,ir``):
  115.4 mW in ``bist``, drop 1.33% (15.9 mV) on VSS and 1.11% (13.3 mV)
  on VDD, pass;
- pad list check: the committed pad list matches the final database;
- ``make handoff``: GDS, LEF, slow and fast Liberty, both netlists, slow
  and fast SPEF and the SDC of each mode written and checked.

``make signoff`` ended with an error at the layout check (``signoff:
failed: check-layout``), 257 minutes after ``make final`` began. The sign-off
run took about 73 minutes and the own checks 16.

BIST on the final netlist
-------------------------

``make bist-final THREADS=4``, beside the sign-off run (Verilator, zero
cell and wire delay, 1,203 s):

::

   [112.533 us] bist: BIST took 10251 clk cycles at the pads
   [241.036 us] bist: BIST from CTRL ended 10248 clk cycles after the write
   BIST FINAL PASS build/flow/6_final.odb

Sign-off's release run
----------------------

After the record run, ``signoff run signoff/kankan_corr.toml --release -j 6
--out build/signoff/release`` ran in the same folder, beside the own
checks for its first 16 minutes:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kankan_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   (2,433 s)

Release 1.0
-----------

Sign-off passes on this layout with ``signoff/pending`` empty, and the one
miss left is the project's utilization item, listed with its figure and
cause in the README. 3c0dea0 is named release 1.0. The pad list and the
port timing table of the integration notes were regenerated from this
layout (``make pad-list`` and ``make port-timing`` in the release folder).

Utilization trials
------------------

The layout check of the drivers database (``scripts/check_layout.tcl``
on ``5_drivers``, before hold buffers and antenna diodes) passed 49 items
and failed one: utilization, 52.7% of the core less the corner against
52.0%. Both SRAM clock checks now pass. Two clock-tree trials from this
folder's placed database (three threads; a trial's database is not part
of the release):

============================================  ============  ==============  ==============  ===============
Tree                                          Tree area     Cell area       clk arrivals,   Setup / hold
                                              um2           um2             slow, ns        fast, ns
============================================  ============  ==============  ==============  ===============
release (buf_2, 4, 8, dummy loads)            87,808        1,501,893       2.883 to 3.955  +0.054 / +0.042
without dummy loads                           75,514        1,489,550       2.884 to 3.955  +0.054 / +0.042
buf_2 and buf_4 only, without dummy loads     55,682        1,469,862       3.373 to 4.943  +0.112 / +0.036
============================================  ============  ==============  ==============  ===============

Cell area is that of the tree stage's database, fillers and decap cells
aside. The dummy loads change no arrival and no slack, and 402a7a7 leaves
them out (about 0.25 points of utilization). The smaller tree would take
about 0.65 points, but it delays the registers by 0.86 ns on average and
spreads them over 1.57 ns instead of 1.07; with the port skew in ``shift``
at 1.228 of 1.5 ns in runs/19 it was not taken. Utilization stays a miss
(below).
