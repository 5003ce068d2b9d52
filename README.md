# Kankan-CORR

Kankan-CORR is a radiation-tolerant GNSS L1 correlator chip in IHP SG13G2. It
takes 2-bit I and Q samples from an RF front-end at 16.368 Msps, replays each
one-millisecond block up to seven times through six correlator lanes at
120 MHz, and hands code-epoch correlations to a navigation computer over SPI.
Six passes serve 36 channels, and a seventh recomputes a channel that the
checksum found wrong. Seven 512x64 SRAMs hold the sample buffers, the channel
states and the dump records, with SEC-DED on the last two, memory BIST and
three scan chains. The chip sits in a 48-pad ring.

![Release run at 1baa63d, routed](runs/layout_release_1baa63d.png)

The design is **not signed off**. Two release runs took it from a clean
checkout to a GDS with seal ring, bond pads and metal fill and through the
whole sign-off run in all three modes: runs/09, and the run at commit
1109557 (runs/11 and runs/12), which ended SIGNOFF OPEN with DRC and LVS
passing. A third, at commit 8cff119, took that run's ECO database through
a drivers stage and an antenna stage and through the whole sign-off run,
and ended SIGNOFF OPEN on slack, electrical and the routing top layer
(runs/12).

The flow has since changed by class of miss (runs/14 to runs/18): SRAM
outputs reach their registers through buffers only; the chip ports are
drawn on the bond pads' Metal5; the layer RC is fitted to the extraction,
per corner, in every stage; repair holds nets to 1.5 ns of slew and
2,000 um of wire from placement on, with no buf_1; the reset trees are
sized and kept from later repair; repair on the global routes no longer
sets off the router's rip-up rounds and a legalization of the whole die
as its repeaters accumulate; and a modes stage repeats ECO rounds
until `func`, `shift` and `bist` are clean at both corners. The release
run of that flow at commit 1baa63d (runs/18), from a clean clone on eight
threads, routed with its global-route estimate within 0.27 ns of the
extracted setup slack and ended with every mode clean on the flow's own
extraction. Sign-off has judged that layout with `--only` runs, not in one
whole run: setup, hold, recovery, removal, electrical, crossings, gate
simulation, DRC (in 4,151 s), LVS (22 of 22 items) and every logic and
layout check pass. The clock slew at the typical
corner does not (272 ps against 150 ps on 10 sinks), the one row in
signoff/pending. A change to the clock tree stage that takes those sinks
off the long nets is in the flow and has been judged at the clock tree
only; the next release run is its test.

RTL freeze: the RTL was frozen at commit b4cb455. Commit ac020d9 changed it
after the freeze, because the floorplan and layout checks found a hold
multiplexer between each SRAM output and its capture register (runs/14);
the capture register is now clocked through a clock gate. ac020d9 is the
last commit that changed rtl/. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| `clk` setup, slow corner | 120 MHz, WNS at least 0 | +0.202 ns in every mode (release run at 1baa63d, sign-off's slack check in a run with `--only`); -0.113 ns at 8cff119, -0.639 ns at 1109557 | sign-off, runs/18, runs/12, runs/11 |
| hold | at least 0 | +0.046 ns at the fast corner and +0.112 ns at the typical one, in every mode (release run at 1baa63d, sign-off with `--only`); -0.103 ns in `shift` at 8cff119 | sign-off, runs/18, runs/12 |
| recovery | at least 0 | +1.703 ns at the slow corner, removal +0.692 ns at the fast one (release run at 1baa63d, the flow's extraction; sign-off's slack check passes); -0.158 ns at 8cff119 | `flow/mode_timing.tcl`, sign-off, runs/18, runs/12 |
| placed setup, slow | within 5% of the period | +0.008 ns, ideal clocks | runs/07 |
| block time | at most 116,000 cycles | 115,556 cycles, worst block of the workload run (block 0: every channel initialized, a seventh pass, a dump pending on every lane at every pass end), 444 under the target; the specification's budget now takes the measured writer and loads | sign-off bench, `make bench-phases`, runs/13 |
| memory BIST | under 30,000 cycles | 10,251 cycles; passes in netlist simulation, and on the final netlist of the release run at 8cff119 (`make bist-final`, zero delay) | sign-off bench and gatesim, runs/08, runs/16 |
| coverage | 90% of lines and branches | passes, in CI | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 15 of 20 | sign-off mutants, runs/05 |
| cells | about 31,000 | 79,653 in the synthesized netlist at six lanes (ac020d9), 80,201 at the freeze. The planned size is corrected to about 80,000: the library has no enable flip-flop, so every register that holds its value is a flip-flop with a load multiplexer | sign-off size, runs/synth_lanes.rst, runs/14 |
| utilization | 52% | 51.4% of the core less the reserved corner (50.5% of the whole core, sign-off's figure); cells 1.476 mm2, macros 1.051 mm2 | runs/08 |
| die and core | fixed at RTL freeze from 52%; die area at most 8,783,000 um2 | die 2,963.52 um (8,782,451 um2), core 2,237.76 um, set in the floorplan; the floorplan prints the utilization they give, 50.8% with the expected growth at ac020d9 | runs/08, runs/17 |
| scan chains | three, within 10% | 3,527, 3,528 and 3,528 flip-flops, shift simulation passes | `make scan-shift`, runs/07 |
| global route overflow | none | 0, and the estimate there within 0.27 ns of the extracted setup slack (release run at 1baa63d) | runs/18 |
| power, static IR drop | 3% per rail | 88.1 mW in `func`, drop 0.91% on VSS and 0.88% on VDD (release run at 1baa63d, sign-off with `--only`); 116.7 mW and 1.30% in `bist` at 8cff119 (`make power-bist` not run on 1baa63d) | sign-off, `make power-bist`, runs/18, runs/12 |
| DRC, LVS | clean | both pass on the layout of the release run at 1baa63d (sign-off with `--only`, DRC in 4,151 s, LVS 22 of 22 items); both pass at 8cff119, at 1109557 and on the second pass (density and pad exit rules included) | sign-off, runs/18, runs/10 to runs/12 |
| antennas | none | 0 (release run at 1baa63d, sign-off's antenna check passes; 8cff119 too) | sign-off, runs/18, runs/12 |

The design is one flat level, so its flat timing is the sign-off timing itself.

## Closed and open

Closed: the specification and interface (doc/), the reference model and
generated cases (model/, tests/cases/), the full RTL at six lanes (frozen),
the self-checking testbench with ten runs that pass on the RTL and on both
netlists, the Murphi models, the flow from synthesis to GDS with drivers, modes and antenna stages, the hand-off views,
the scan shift simulation, the four-state reset simulation and the layout
checks.

Open: no whole sign-off run has judged the layout of 1baa63d, and its
clock slew at the typical corner misses (signoff/pending); the clock tree
change meant to close it has not yet reached a routed layout. The own
checks of `make signoff` (scan shift and the layout check on the final
netlist, BIST power, the pad list and the hand-off views) have not run on
that layout. About 400 nets still detour around the SRAM columns, which
repair buffers rather than avoids (runs/18). The cell count is 2.6 times
the plan. The worst
block, with a seventh pass and initialization on every channel, measures
115,556 cycles, 444 under the target (runs/13); at ten lanes the measured
per-lane rates leave no margin (an estimate, since the model and the bench
run at six lanes). The package lead numbers in the integration notes'
pad list count counter-clockwise from the north end of the west side; no
package drawing was checked.

## Using the repository

The test command is

    make ci

It runs the reference model's own tests, the sign-off command's lock, design,
bench, coverage and mutants checks, the flow through placement, the floorplan
and scan check, the early sign-off run on the placed database, the scan shift
simulation and a short four-state reset simulation. CI calls it through
`.ci/run`, with the function checks and the flow side by side (about 17 minutes on a
clean clone of commit a99f2b3, with an empty home folder and a sign-off run
sharing the machine).

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each kept while the hash of its inputs is unchanged |
| `make check-floorplan` | utilization, reserved corner, pin sides, macro orientation, layers and chains |
| `make cases`, `make cases-check` | regenerate the model-driven test cases, or check the committed ones |
| `make model` | the Murphi models (outside CI, needs the Debian package `rumur`) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make cts`, `grt`, `route`, `drivers`, `modes`, `antennas`, `finish`, `gds`, `final` | back-end stages to 6_final.odb and 6_final.gds: on the routed database `drivers` gives each output over 1.5 ns of slew or 0.30 pF at the slow corner a strong buffer or size, `modes` times `func`, `shift` and `bist` at both corners on extracted parasitics and runs ECO rounds in the failing mode until all are clean (at most four), `antennas` puts diodes beside the gates still over the antenna ratio, and `finish` times all three modes again for the record |
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks below, then the pad list check and the hand-off views (outside CI; on eight threads the stages of the release run at 1baa63d took 177 minutes to GDS, and the sign-off run with the own checks at 8cff119 about two hours more); `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make scan-shift`, `scan-shift-final` | shift patterns through every chain of the placed or final netlist (Icarus) |
| `make xprop` | four-state reset simulation of the RTL: no output unknown after reset (Icarus) |
| `make check-layout` | the floorplan and scan targets on a routed database and its GDS |
| `make power-bist` | power and static drop in `bist` (signoff/kankan_corr_bist.toml) |
| `make verify-faults`, `check-layout-faults` | plant a fault for each own check and see it fail |
| `scripts/fit_layer_rc.py` | fits the capacitance and resistance per micron of Metal2 to Metal5 to the extraction of a routed run and writes flow/layer_rc.tcl for the slow and fast corners (runs/12, runs/17) |
| `scripts/compare_parasitics.py` | compares the estimate that global routing writes with the extraction of the routed database, net by net (runs/17) |
| `make bench-phases` | cycles of each phase of every block of a run (the workload by default), read from the sequencer by a monitor around the testbench |
| `make handoff` | writes the GDS, LEF, slow and fast Liberty, netlists with and without supply pins, SPEF and the SDC of each mode into build/handoff from the final database, and checks each (about 2 minutes) |
| `make pad-list`, `make pad-list-check` | write the integration notes' pad list from the final database, or check the committed one |
| `make port-timing` | sets the Liberty models' port figures beside sign-off's slacks |
| `make bist-final` | the BIST run on the final netlist, zero delay, in Verilator (about 31 minutes) |
| `make bench-lanes` | elaborate the core at `LANES` 6 to 10 |

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and OpenROAD-flow-scripts
in `$FLOW_HOME` for the platform files.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated stimulus and expected results |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
