Utilization
===========

The release layout of 3c0dea0 (runs/20) held 1,542,734 um2 of standard
cells, 52.7% of the core less the reserved corner with the seven SRAMs.
The target is 52%, so about 36,300 um2 had to go. The cells that the flow
adds after synthesis were counted on that run's databases by stage and by
name (placement 1,403,678 um2, clock tree 1,501,893, global route
1,534,503, final 1,542,734).

=====================================  ==========  ===========================================
Added cells                            Area um2    Source
=====================================  ==========  ===========================================
clock tree leaf buffers (buf_8)        about       1,800 leaves of at most 8 sinks within 60 um,
                                       43,000      the builder's own choice of sink buffer
clock tree dummy loads                 12,200      left out since 402a7a7
SRAM tie cells                         6,500       one tie cell for each of 896 tied bit-mask pins
diodes placed at global route          13,300      2,436, at every SRAM input and every gate that
                                                   an SRAM output drives
buffers named by the placer's repair   108,200     10,655 buf_2, buf_8 and buf_16, most of them
                                                   on nets over the Liberty fanout limit of 8
=====================================  ==========  ===========================================

Timing-driven placement without its repair
------------------------------------------

The placer's timing-driven iterations kept their repair
(``keep resizer changes at: 1``). At the second iteration, at overflow
0.19, it removed 7,330 buffers and inserted 12,029, and reported a
timing-driven delta area of 212,019 um2. Setup repair after legalization
then found nothing under its 0.1 ns margin. A trial from the release run's
floorplan database reverted that repair (``-keep_resize_below_overflow 0``,
eight threads), so that repair design and setup repair worked on the
legal placement alone.

=====================================  ===============  ============  ===================
Placement                              Cell area um2    Setup repair  WNS after repair ns
                                                        endpoints
=====================================  ===============  ============  ===================
release, repair kept                   1,403,678        0             no violation
trial, repair reverted                 1,389,039        1,322         -0.633
=====================================  ===============  ============  ===================

Repair design inserted 9,531 buffers on the legal placement, almost as
many as the placer had kept, and setup repair left 116 endpoints failing
its margin. The placer's buffers do real timing work, and 14,600 um2 did
not pay for 0.5 to 0.6 ns of setup. The trial stopped after placement and the
change was not taken.

Clock tree leaf buffers
-----------------------

Two more trees were built from the release run's placed database without
dummy loads (eight threads), beside the release tree and the tree without
dummy loads of runs/20. Cell area is that of the tree stage's database
after its hold repair.

==================================  ============  ==============  ========  ===============  ============
Leaf buffer                         Cell area     clk arrivals    clk skew  Setup / hold     Hold buffers
                                    um2           slow, ns        slow, ns  fast, ns
==================================  ============  ==============  ========  ===============  ============
buf_8, dummy loads (release)        1,501,893     2.883 to 3.955  1.072     +0.054 / +0.042  637
buf_8, no dummy loads (runs/20)     1,489,550     2.884 to 3.955  1.071     +0.054 / +0.042  not counted
buf_4                               1,478,346     2.941 to 4.072  1.131     +0.056 / +0.044  874
buf_2                               1,474,645     2.964 to 4.197  1.234     +0.080 / +0.042  1,203
==================================  ============  ==============  ========  ===============  ============

A buf_4 leaf drives its cluster of at most 8 sinks within 60 um easily,
and its delay shifts the registers by 0.06 to 0.12 ns. With buf_2 the
leaves save little more, because hold repair takes back most of it, and
the skew grows by 0.1 ns. The flow takes buf_4 (``-sink_clustering_buffer``).
A second tree buffer option (``-tree_buf sg13g2_buf_8``) changed nothing,
since the trunk's buf_16 come from the builder's own sizing.

Tie cells and diodes
--------------------

The SRAM tie cells are now shared. Neighbouring tied pins along one SRAM
edge, up to 8 within 60 um, take the middle tie cell of their group. On
the release run's placed database this removed 784 of 937 tie cells,
with a largest tie fanout of 8 and no slew or capacitance violation.

The diodes follow the kit's antenna rules. An SRAM input has 0.20 um2 of
gate and uses a cumulative ratio of 9.8 inside the macro, so it takes
about 38 um2 of metal, some 190 um of minimum-width wire, under the
cumulative ratio of 200. A net with a driving diffusion is allowed 3,200
and more, and a tie cell (0.39 um2) and an SRAM output (0.99 um2) both
have one. Diodes now go only at SRAM inputs on nets spanning more than
50 um. On the clock tree database of the buf_4 trial that places 398
diodes instead of 2,436.

Release run
-----------

The three changes are commit d91f8e9, on top of 402a7a7 (global route
keeps its repair rounds' routes, no dummy loads in the tree). The release
folder is a clean clone made at d91f8e9 with an empty home and build
folder, and every stage ran on eight threads (``THREADS=8``) with no stamp
written by hand. During detailed routing the clone was moved forward to
d3d6ab5, which changes only the bench and the run records (the overrun
run's check of runs/21), so ``make final`` went on with unchanged stage
inputs, and ``make signoff THREADS=8 SIGNOFF_CORES=8
SIGNOFF_RECORD=--record`` ran at d3d6ab5. Synthesis to GDS took 140
minutes.

==============  ==========  ==================================================================
Stage           Time s      Result
==============  ==========  ==================================================================
placement       516         784 SRAM tie cells removed; setup +0.320 ns (ideal clocks);
                            1,397,988 um2 of cells
clock tree      76          buf_4 leaves; clk arrivals 2.943 to 4.072 ns slow; setup
                            +0.041 ns, hold +0.109 ns slow and +0.039 ns fast; 829 hold
                            buffers; 1,472,050 um2
global route    603         403 diodes at SRAM inputs; 0 overflow after both repair rounds,
                            whose routes were kept; setup -0.083 ns (TNS -0.13), hold
                            +0.042 ns fast (estimate); 1,493,066 um2
detailed route  2,250       0 violations; 71 nets over the antenna ratio, left to the
                            antenna stage
drivers         937         234 nets over the bounds, 32 weak logic outputs (6 sized to 2);
                            169 sized, 50 buffers; 2 clock nets split (below)
modes           2,070       two rounds: ``func`` hold, then ``shift`` hold; setup
                            +0.235 ns, hold +0.039 ns fast in every mode; 1,499,569 um2
antennas        1,640       92 nets over the ratio, two passes, 413 diodes, none left
finish          135         setup +0.246 ns, hold +0.038 ns fast, in every mode;
                            1,501,817 um2
GDS             124
==============  ==========  ==================================================================

Global route estimated -0.083 ns, and the extraction of the routed
database read -0.048 ns (``drivers: before``), so the estimate was
0.035 ns pessimistic against 0.224 ns in runs/20, where the final route
from the start had undone the rounds. Hold at the fast corner read
-0.031 ns on the extraction against +0.042 ns estimated, 0.073 ns
optimistic (0.038 ns in runs/20), and the modes stage repaired it.

The buf_4 leaves also drive the SRAM clock clusters. On the routed
database two leaf nets were over the drivers stage's clock bound of
0.18 ns at the slow corner: the clock gates of lanes 3 and 5 (0.209 ns)
and the clock pins of ``state0`` and its capture gate (0.715 ns on the
SRAM pins). The stage split both nets, and on its extraction the worst
clock pin reads 0.134 ns at the slow corner (``sbuf3``'s ``A_CLK``).
In runs/20 no clock pin was over the bound. A leaf that drives SRAM clock
pins should keep buf_8, which the flow doesn't do yet.

=========================================  ===============  ===============
Cells, um2                                 runs/20          this run
=========================================  ===============  ===============
placement                                  1,403,678        1,397,988
clock tree                                 1,501,893        1,472,050
global route                               1,534,503        1,493,066
final                                      1,542,734        1,501,817
utilization, core less the corner          52.7%            51.9%
=========================================  ===============  ===============

Sign-off
--------

The lock check is not applicable in a clone outside the workspace; CI
compares it. Sign-off's figures (``report.json`` of the run):

::

   PASS  drc          3 of 3 items passed, 4779 s
   SIGNOFF PASS kankan_corr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
setup slack, slow, every mode               +0.2458 ns (``read_macro[3]_reg`` to
                                            ``state_read_uncorrectable_reg``)
hold slack, fast / typical                  +0.0377 / +0.0975 ns
recovery, slow / removal, fast              +1.967 / +0.520 ns
clock slew, typical                         69.2 ps, 0 of 10,585 pins over 150 ps
port skew, ``shift``, slow                  0.972 ns of 1.5 ns
                                            (``sample_counter.copy1[3]_reg``)
power, ``func``, typical                    77.68 mW (clock 29.2 mW)
static drop                                 0.839% on VSS (10.1 mV), 0.775% on VDD
DRC, LVS, antenna                           0 violations
placed cells, utilization (whole core)      92,319; 51.0%
mutants                                     28 of 30, 16 of 20 in control logic
==========================================  ==========================================

Against runs/20 the clock tree draws 29.2 mW instead of 39.4 mW, and port
skew in ``shift`` fell from 1.244 to 0.972 ns. The worst setup path is the
same and gained 0.016 ns. The worst hold path at the fast corner (+0.038 ns,
from a dump read register into the scan input of the next) has 0.007 ns
less slack than the worst of runs/20.

Own checks of ``make signoff``, in the order it runs them:

- ``scan-shift-final``: chains of 3,527, 3,528 and 3,528 flip-flops,
  3,600 bits compared on each, 0 mismatches, pass;
- ``xprop``: no output unknown after reset, pass;
- ``check-layout``: 51 passed, 0 failed, utilization "51.9% of the core
  less the corner, 50.6% to 52.0% at this stage";
- ``power-bist``: 108.1 mW in ``bist``, drop 1.29% (15.5 mV) on VSS and
  1.12% (13.4 mV) on VDD, pass;
- pad list check: the committed pad list matches the final database;
- ``make handoff``: every view written and checked.

``make signoff`` ended with "signoff: every step passed", 97 minutes after
``make final`` ended. The pad list and the port timing table of the
integration notes were then regenerated in the release folder
(``make pad-list`` and ``make port-timing``); the pads are those of
runs/20.

``make bist-final THREADS=4``, beside the sign-off run (Verilator, zero
cell and wire delay, 772 s):

::

   [112.533 us] bist: BIST took 10251 clk cycles at the pads
   [241.036 us] bist: BIST from CTRL ended 10248 clk cycles after the write
   BIST FINAL PASS build/flow/6_final.odb

Sign-off's release run
----------------------

After the record run, ``signoff run signoff/kankan_corr.toml --release -j 6
--out build/signoff/release`` ran in the same folder, beside the own
checks and a CI run for part of its time:

::

   PASS  lvs          22 of 22 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 2083 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kankan_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   (2,554 s)

What is left
------------

- Utilization is 51.9%, 0.1 points inside the target. Repair at
  placement still adds about 0.11 mm2 of buffers.
- The buf_4 leaves drive the SRAM clock clusters too. A leaf over an SRAM
  clock pin should keep buf_8, so that the drivers stage needs no split.
- Hold at the fast corner is estimated 0.073 ns optimistically at global
  route, and the modes stage needs two rounds to repair it.
