Release 1.2
===========

Release 1.2 is commit f47c600: the repaired RTL of 9bc42b9 (runs/24) laid
out with the flow of 371d9f6 (runs/25). This record gives the release run,
its stages, what the flow's rules did in them, the own checks and the two
sign-off release runs on its layout.

Release run
-----------

The build folder of the release run at 3235022 (runs/25), a clean clone
with an empty home and build folder on eight threads, was kept. Synthesis,
floorplan, placement, the tree, global route and route are the same for
371d9f6 as for 3235022, since no input of those stages changed, and
``make`` kept them by the hash of their inputs. The drivers stage was made
again at 42670f1 (1,398 s, beside a CI run), because ``flow/long_nets.tcl``
is its input; its database is identical byte for byte to the one of
3235022. The clone was then moved to e583e2e, ``signoff/pending`` emptied,
and ``make final THREADS=8`` ran the stages from ``modes`` on to the GDS
(9,830 s). A CI run of 20e01b6 ran beside the modes stage, and nothing
else used the machine.

=====================  ========  ================  ===========================
Stage                  Time (s)  Setup, slow (ns)  Hold, fast (ns)
=====================  ========  ================  ===========================
place                  506       +0.245 estimate   -0.301
cts                    163       +0.078            +0.032
grt                    1,584     -0.770 estimate   +0.004
route                  2,346     -0.589 extracted  -0.024
drivers                1,398     -0.051            -0.287; 4 pins over their
                                                   limits at the slow corner
                                                   (output pads aside)
modes, round 1 func    2,998 in  +0.026            +0.044; shift -0.056
                       all
modes, round 2 shift             +0.026            +0.050; shift +0.036; no
                                                   miss
antennas               1,870     +0.028            +0.042; 505 diodes, no net
                                                   over the ratio; 7 pins over
                                                   their limits
retime, round 1 func   4,610 in  -0.115            +0.046; no pin over its
                       all                         limits
retime, round 2 func             +0.069            +0.049; shift +0.036; no
                                                   miss
finish                 165       +0.069            +0.049; shift +0.036
gds                    187
=====================  ========  ================  ===========================

Place to route are the times of the run at 3235022. The stages from the
drivers stage on took 11,228 s, and the whole flow 15,901 s (4.4 hours)
summed over its two runs.

What the rules did:

- drivers: 401 nets over the bounds, 22 split at the middle of their
  route, 198 drivers resized and 77 buffers inserted, 0 router violations.
  It left 4 pins over their limits at the slow corner: the D pins of
  ``host_read_data[38]`` in the dump store and ``config_read_data[38]``
  at 2.69 ns of slew (2.51 allowed), ``state0``'s ``A_BIST_MEN`` at
  0.61 ns (0.60) and ``state0``'s ``A_DOUT[30]`` at 0.07 pF (0.06 in the
  flow's count), the pin that failed sign-off at 3235022.
- modes, round 1 (``func``): lane 3's code generator gate enable came in
  at -0.051 ns and took one clock stage (its bank's outgoing paths had
  5.24 ns), one net was split, and ``strengthen_over_limits`` gave two
  drivers strength (251 cells changed, 450 nets rerouted, 0 router
  violations). Round 2 repaired hold in ``shift`` (83 cells).
- antennas: 125 nets over the ratio, two passes, 505 diodes, none left.
  The reroute left 7 pins over their limits at the slow corner, among
  them the pass checker's ``_14409_/Y`` at 0.48 pF (0.30 allowed) and
  3.03 ns.
- retime, round 1 (``func``): one net split, four drivers given strength,
  109 cells changed, 181 nets rerouted, 11 diodes after the round's
  reroute, no pin over its limits. Its setup repair left ``sbuf1``'s
  ``macro_data_gate`` enable at -0.115 ns behind a buf_2 repeater at
  0.283 pF (as at 3235022). Round 2 gave that gate two clock stages (its
  bank's paths had 6.75 ns), 34 cells changed, 67 nets rerouted, 3
  diodes: setup +0.069 ns, hold +0.049 ns, no miss in any mode.
  ``strengthen_over_limits`` left no new miss after its own reroute in
  either stage.

During the antenna stage one congestion report of the incremental global
route (175 bytes, one vertical overflow of one track at (2,613.6,
1,238.4) um) was written into the clone's top folder under a
one-character name, the control character 0x05, in place of its name
under ``build/flow/reports``, where no congestion report stands. The file
was moved out of the clone before the second sign-off run. The cause was
not traced.

Own checks
----------

On the final database, with ``THREADS=8``, one after another beside the
first sign-off release run below: the scan shift simulation of the final netlist
(chains of 3,528, 3,528 and 3,529 flip-flops, two lockup latches, 119 s),
the four-state reset simulation (151 s), the layout check (52 of 52 items,
utilization 51.7% of the core less the reserved corner, 27 s), ``make
power-bist`` (94.10 mW in ``bist``, drop 1.03% on VSS and 0.84% on VDD,
966 s), the pad list check (3 s) and the hand-off views (104 s) all
passed. ``make bist-final`` passed on the final netlist (1,256 s).

The stricter copy of the kit's antenna deck (the kit's deck with the
diode term taken out, so that no diode protects a gate; KLayout, one
thread, beside the second sign-off run, 3,145 s) reported 20 items on the
final GDS: four gate shapes, at (1,418.0, 877.7) and (1,418.0, 879.0) um
with a cumulative ratio of 200.6 and at (563.2, 1,115.8) and
(563.5, 1,117.6) um with 200.3, each from Metal3 up to TopMetal2, against
the deck's 200. None is over the 220 taken as acceptable.

Sign-off
--------

The record was renewed first, in a run of its own: ``signoff run
signoff/kankan_corr.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions
--record -j 8`` (1,535 s, nine checks passed, 17 figures written). Then
``signoff run signoff/kankan_corr.toml --release -j 10`` at e583e2e with
that record and an empty ``signoff/pending`` (2,571 s): **SIGNOFF PASS**,
29 checks passed, record 19 of 19; lock, frozen, rebuilt, levels and
faults not applicable. The record and the empty pending list were
committed as f47c600, the clone moved to it (``make final THREADS=8``
kept every stage), and ``signoff run --release -j 10`` ran again there:
see the second run below.

Figures of the run at e583e2e:

- setup +0.069 ns at the slow corner (``sbuf1``'s ``macro_data_gate``
  enable, after its two stages), +3.107 ns at the typical corner; hold
  +0.036 ns at the fast corner in ``shift`` (the SPI request bank) and
  +0.049 ns in ``func`` and ``bist``; recovery +1.330 ns at the slow
  corner, removal +0.377 ns at the fast one;
- electrical: no pin over its slew, capacitance or fanout limit in any
  mode or corner;
- clock slew 96.2 ps at the typical corner, the worst of 10,587 clock
  pins (150 ps allowed); port skew in ``shift`` 1.118 ns at the slow
  corner (1.5 ns allowed);
- DRC (591 rules and density, 2,560 s), LVS (21 of 21 items) and antennas
  clean; static drop 0.50% on VSS and 0.47% on VDD;
- 45.43 mW in ``func`` at the typical corner (clock tree 16.9 mW); 68,984
  cells synthesized, 80,973 placed, cell area 1,424,217 um2, 6.87 m of
  signal wire, 0 router violations;
- lines 99.6% and branches 98.8% covered; mutants 27 of 30 (90%) and 16
  of 20 in control logic (80%), with the seven survivors of runs/24; the
  bench's runs took 53 s (over the 40 s that sign-off notes as slow for
  the gate simulation and mutants).

Second release run at f47c600
-----------------------------

The clone at f47c600 had a clean tree (``git status`` empty; the build
folder is a link outside it). ``make final THREADS=8`` kept every stage
from synthesis to the GDS by the hash of its inputs, and ``signoff run
signoff/kankan_corr.toml --release -j 10`` (2,660 s) ended **SIGNOFF
PASS**, 29 checks passed, record 19 of 19; lock, frozen, rebuilt, levels
and faults not applicable. Its 112 figures equal those of the run at
e583e2e but for the bench's simulation time, 59.2 s against 53.0 s. DRC
took 2,646 s, LVS 2,293 s and the mutants 2,163 s. The integration notes'
port timing table is generated from this run.
