Flow repairs for the layout of the repaired RTL
===============================================

The layout of 9bc42b9 (runs/24) ended its retime rounds with three misses
that no round repaired. This record gives their causes as read on that
run's databases, the flow rules added for them, the trials of those rules
on the same databases, and the release run that followed.

Causes
------

Both databases of the run at 9bc42b9 through ``5_retime_2`` were read in
OpenROAD (placement, routed wires, extracted timing).

- ``access_data[50]`` of the dump store. The bank's 56 registers stand
  between the host registers, above the right SRAM column (y = 1,442 um
  and up), and the SEC-DED encoder in front of the ``dump`` wrapper, below
  it (y = 600 to 700 um); their data comes from the host write data above.
  On the routed database before the drivers stage the net ran 1.5 mm to
  its farthest load. The drivers stage put a buf_8 at the register's
  output, and the incremental route of the changed net then went round the
  column through the core's middle (x = 1,240 to 1,460 um): 4.0 mm, with
  the far pins at 2.62 ns against the library's 2.51 ns. The pins of the
  net span 0.9 mm, which is the length that repair reads, so no repair
  buffered it.
- Lane 3's ``code_generator_gate`` enable. The code NCO's carry chain
  (about thirty nand3_1 cells, no larger nand3 in the library) runs from
  ``code_phase[1]`` at y = 1,689 um down to y = 1,141 um and back up to the
  gate at y = 1,712 um, since the ``code_phase`` registers that its sums
  load lie along that span, and one hop of it took two repeaters and
  0.235 pF. The gate takes its clock at 2.94 ns and the launching
  register at 4.10 ns (slow corner): the tree balances the gate's 21
  registers to the ungated ones, so the gate's own clock pin comes early by
  the gate and its subtree. Setup -0.096 ns after two retime rounds; the
  other lanes' same paths met with +0.29 to +1.19 ns. The paths out of the
  gate's bank had 5.0 ns of setup slack and the paths into it 0.11 ns of
  hold at the fast corner.
- An output in the pass checker, ``_22766_/Y``, at 0.35 pF against its
  0.30 pF limit (slow corner), from the antenna stage's reroute on; the
  ECO rounds' ``repair_design`` reads the wire from the pins and left it.
  runs/24 counted it among the six electrical misses of the retime rounds.

Rules
-----

- ``flow/long_nets.tcl`` (51876af) reads a net's routed wire as a graph:
  the router writes it as short paths, so points are joined where they
  share coordinates, each segment is cut at every point that lies on it,
  and the points within one pin's shape are joined. A buf_8 goes at the
  middle of the path from the driver to the farthest load and drives the
  loads whose paths pass that point. The drivers stage applies it to each
  net over its bounds whose farthest load lies 2,000 um or more along the
  wire (the placement's repair wire length), before it strengthens the
  driver. Each ``func`` setup round of the ECO applies it to every signal
  net with a pin over its slew limit at the slow corner and such a load,
  since a round's reroute can make a net long.
- ``flow/gate_skew.tcl`` (51876af): in each ``func`` setup round, a clock
  gate whose enable misses setup takes buf_2 stages in front of its clock
  pin, as many as cover the miss and 0.05 ns at 0.11 ns a stage (the clock
  tree stage's measure), where every path out of its bank keeps 0.3 ns of
  setup slack after the move. The round's hold repair then sees the moved
  bank.
- ``strengthen_cap_violators`` in ``flow/long_nets.tcl`` (04c8867, moved
  there in 3235022): in each ``func`` setup round, every output that
  ``report_check_types`` gives over its capacitance limit at the slow
  corner, pads and SRAM outputs aside, is sized up (a buffer or inverter to
  8 or 16) or drives a buf_8 at its pin, as in the drivers stage. Since
  371d9f6 this is ``strengthen_over_limits``, below.

Trials on the databases of 9bc42b9
----------------------------------

- Drivers stage on ``5_route`` (hard links to the run's stages, eight
  threads, the rule's first text): 401 nets over the bounds, 22 of them
  split (among them ``access_data[41]``, ``[47]``, ``[48]`` and ``[54]``,
  2.3 to 2.9 mm to their farthest load), 0 router violations, 1,362 s.
  The release run's drivers stage below gave a database identical byte
  for byte.
- One ``func`` round of ``flow/eco.tcl`` at 51876af on ``5_retime_2`` (six
  threads): two stages before lane 3's gate, ``access_data[50]`` split at
  (1,278.8, 1,286.0) um, 13 cells changed, 24 nets rerouted, 0 router
  violations, 0 nets over the antenna ratio. Timed in all modes
  (``close_modes.py --report``): setup +0.093 ns, hold +0.051 ns at the
  fast corner in ``func`` and ``bist``, and one electrical miss left, the
  pass checker's output above; shift hold stayed at -0.031 ns, since that
  database was made before e431468. ``strengthen_cap_violators`` on the
  round's database then took that output.

Release run
-----------

A clean clone of 1b49a72 with an empty home and build folder and
``signoff/pending`` emptied started ``make signoff THREADS=8
SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``. Synthesis and placement gave
the same files as the run at 9bc42b9 (same RTL and flow before the drivers
stage), and the routed database was identical byte for byte. While the
route stage ran, make was stopped (the stage's own process went on and
wrote its stamp), and the clone was moved on to 51876af and 04c8867, whose
changes begin at the drivers stage. ``make final THREADS=8`` then started
the global-route stage again, because 04c8867 had put the capacitance rule
into ``flow/weak_drivers.tcl``, an input of that stage. It was stopped
after a minute, the rule moved to ``flow/long_nets.tcl`` (3235022), and the
stage's stamp was written again with the hash of its inputs, unchanged
again; the route stage's stamp, which hashes that stamp, matched it. From
the drivers stage on, ``make final`` at 3235022 ran to the GDS. Nothing
else used the machine but the CI run of 3235022 (during the drivers
stage).

=====================  ========  ================  =======================  ============================
Stage                  Time (s)  Setup, slow (ns)  Hold, fast (ns)          Layout of 9bc42b9 (runs/24)
=====================  ========  ================  =======================  ============================
place                  506       +0.245 estimate   -0.301                   same database
cts                    163       +0.078            +0.032                   same database
grt                    1,584     -0.770 estimate   +0.004                   same database
route                  2,346     -0.589 extracted  -0.024                   same database
drivers                1,140     -0.051            -0.287; 3 electrical     -0.012, -0.132; 7 pins
                                                   misses at the slow
                                                   corner
modes, round 1 func    2,070 in  +0.028            +0.043; shift -0.056
                       all
modes, round 2 shift             +0.028            +0.050; shift +0.036;    -0.112, shift -0.031,
                                                   no miss                  5 pins
antennas               917       +0.038            +0.035; 506 diodes, no   -0.110; 507 diodes
                                                   net over the ratio; 10
                                                   electrical misses
retime, round 1 func   3,768 in  -0.083            +0.050; 1 electrical     -0.097, shift -0.031, 6 pins
                       all                         miss
retime, round 2 func             +0.092            +0.046; shift +0.036;    -0.096 (run stopped in
                                                   no miss                  round 3)
finish                 124       +0.092            +0.046; shift +0.036
gds                    115
=====================  ========  ================  =======================  ============================

The whole flow took 12,807 s (213 minutes) on eight threads.

What the new rules did in the stages:

- drivers: 22 nets split at their middle, the other 379 nets over the
  bounds given strength as before, 0 router violations.
- modes, round 1 (``func``): lane 3's code generator gate enable came in
  at -0.051 ns and took one stage (its bank's outgoing paths had 5.24 ns),
  one net (net12037, 4,177 um to its farthest load after the drivers
  stage's reroute) was split, and no output was over its capacitance limit;
  setup +0.028 ns. Round 2 repaired hold in ``shift`` (84 cells), on the
  SPI request bank among others, and its congested incremental route went
  on (e431468) with 0 router violations.
- antennas: the reroute left 10 pins over their slew or capacitance limit,
  among them an ``_16639_`` output at 3.35 ns and 0.36 pF and the pass
  checker's ``_22766_`` at 0.32 pF.
- retime, round 1 (``func``): one net split (net23455, 2,915 um), three
  outputs strengthened; its setup repair left ``sbuf1``'s
  ``macro_data_gate`` enable at -0.083 ns behind a new buf_2 fanout
  repeater at 0.27 pF. Round 2 gave that gate two stages (its bank's paths
  had 6.75 ns) and strengthened one more output: setup +0.092 ns, hold
  +0.046 ns, no miss in any mode.

Own checks and sign-off on the layout of 3235022
------------------------------------------------

Beside the sign-off runs, the own checks of ``make signoff`` ran on the
final database with ``THREADS=8``, one after another, and all passed: the
scan shift simulation of the final netlist (chains of 3,528, 3,528 and
3,529 flip-flops, 56 s), the four-state reset simulation (104 s), the
layout check (52 of 52 items, utilization 51.7% of the core less the
reserved corner, 20 s), ``make power-bist`` (94.08 mW in ``bist``, 767 s),
the pad list check and the hand-off views (86 s). ``make bist-final``
passed on the final netlist (1,287 s).

Sign-off refuses ``--record`` in a release run ("CI and releases compare
figures with the record; write it in a run of your own"), so the record
was renewed first by ``signoff run signoff/kankan_corr.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions
--record -j 8`` (nine checks passed, 17 figures written). Then ``signoff
run signoff/kankan_corr.toml --release -j 10`` ran the whole sign-off
run with the release bars (2,335 s):

**SIGNOFF FAIL**, 28 checks passed, electrical failed; lock, frozen,
rebuilt, levels and faults not applicable. The one failure, the same in
``func``, ``shift`` and ``bist`` at the slow corner: ``state0``'s
``A_DOUT[30]`` at 66.85 fF, over the 64 fF at the end of the SRAM's load
table. The pin drives its capture register ``read_data[30]`` 250 um away
along the macro's pin edge, directly, with 1.64 ns of setup slack. The
flow's own count had set every SRAM output apart as judged elsewhere, so
no round saw it.

Figures of that run:

- setup +0.092 ns at the slow corner (lane 3's code generator gate enable,
  after its stage), +3.133 ns at the typical corner; hold +0.036 ns at the
  fast corner (``shift``, the SPI request bank) and +0.046 ns in ``func``;
  recovery +1.307 ns, removal +1.238 ns at the slow corner;
- clock slew 98.8 ps at the typical corner, the worst of 10,587 clock pins
  (150 ps allowed); port skew in ``shift`` 1.127 ns at the slow corner
  (1.5 ns allowed);
- DRC (591 rules and density, 2,326 s), LVS (21 of 21 items) and antennas
  clean; static drop 0.51% on VSS and 0.47% on VDD;
- 45.43 mW in ``func`` at the typical corner (clock tree 16.9 mW); 68,984
  cells synthesized, cell area 1,424,200 um2, 6.86 m of signal wire;
- mutants 27 of 30 (90%) and 16 of 20 in control logic (80%); the record's
  19 items within 2%.

8e27db3 makes the count take the SRAM outputs, with only the output pads
set apart, and each ``func`` setup round puts a buf_8 at an SRAM output over
its limit. A ``func`` round with that rule on this run's retime database
(four threads, beside the sign-off run) took that one output and
legalized its buffer into the ``state0`` fence group: 3 cells changed, 6
nets rerouted, 0 router violations, no net over the antenna ratio, setup
+0.066 ns and hold +0.050 ns. Timed with the new count, the round left one
miss in every mode: ``state0``'s ``A_DIN[26]`` at 0.60 ns of slew, 0.01 ns
over its limit, after the reroute. 371d9f6 therefore gives strength to the
driver of every net with a pin over its slew or capacitance limit on the
extracted wires (``strengthen_over_limits``, in place of the capacitance
rule); on that round's database it took ``A_DIN[26]``'s driver. It was not
tried in a routed round. Since the count is an input of the modes stage
and the rules' file of the drivers stage, the layout from the drivers stage
on has to be made again; a run from the drivers stage at 8e27db3 was
stopped for 371d9f6, and none was finished here.
