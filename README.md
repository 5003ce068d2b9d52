# Kankan-CORR

Kankan-CORR is a radiation-tolerant GNSS L1 correlator chip in IHP SG13G2. It
takes 2-bit I and Q samples from an RF front-end at 16.368 Msps, replays each
one-millisecond block up to seven times through six correlator lanes at
120 MHz, and hands code-epoch correlations to a navigation computer over SPI.
Six passes serve 36 channels, and a seventh recomputes a channel that the
checksum found wrong. Seven 512x64 SRAMs hold the sample buffers, the channel
states and the dump records, with SEC-DED on the last two, memory BIST and
three scan chains. The chip sits in a 48-pad ring.

![Release run at 8cff119, routed](runs/layout_fourth_pass.png)

The design is **not signed off**. Two release runs have taken it from a
clean checkout to a GDS with seal ring, bond pads and metal fill and through
the whole sign-off run in all three modes: runs/09, and the run at commit
1109557 (runs/11 and runs/12), which ended SIGNOFF OPEN with DRC and LVS
passing. A third, at commit 8cff119, took that run's ECO database through
a drivers stage and an antenna stage and through the whole sign-off run
(runs/12). It ended SIGNOFF OPEN: DRC, LVS, antennas, clocks and crossings
pass; slack, electrical and the routing top layer are open. That is the
last layout that sign-off judged, and the targets table gives its figures.

Since then the SRAM outputs reach their registers through buffers only
(runs/14), the chip ports are drawn on the bond pads' Metal5, where
sign-off's routing, LVS and DRC pass on a copy of that layout (runs/15),
and the flow has changed by class of miss (runs/17, runs/18): the layer RC
fitted to the extraction, per corner, in every stage; a slew bound of
1.5 ns and a wire bound of 2,000 um from placement on, and no buf_1 in
repair; sized reset trees that later repair leaves alone; repair on the
global routes without the router's rip-up rounds after every repeater; and
a modes stage that repeats ECO rounds until `func`, `shift` and `bist` are
clean at both corners. A release run of the changed flow, from a clean
clone at commit ed82bab (runs/18), routed with its global-route estimate
within 0.27 ns of the extracted setup slack. The sign-off run of that
layout has not been made, so the misses stand in signoff/pending with the
figures of 8cff119.

RTL freeze: the RTL was frozen at commit b4cb455. Commit ac020d9 changed it
after the freeze, because the floorplan and layout checks found a hold
multiplexer between each SRAM output and its capture register (runs/14);
the capture register is now clocked through a clock gate. ac020d9 is the
last commit that changed rtl/. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| `clk` setup, slow corner | 120 MHz, WNS at least 0 | -0.113 ns, 17 endpoints (release run at 8cff119); -0.639 ns at 1109557; -3.074 ns on the second pass | sign-off, runs/12, runs/11, runs/10 |
| hold | at least 0 | -0.103 ns in `shift` at the fast corner, 18 endpoints, and -0.056 ns at the typical one (release run at 8cff119: drive buffers made front-end word paths faster, and no `shift` round ran after them); met in every mode at 1109557 and on the second pass | sign-off, runs/09 to runs/12 |
| recovery | at least 0 | -0.158 ns, 8 endpoints from the reset synchronizer into the dump collar, through a buf_1 of the last ECO round (release run at 8cff119); -0.600 ns at 1109557; -1.248 ns on the second pass | sign-off, runs/12, runs/11, runs/10 |
| placed setup, slow | within 5% of the period | +0.008 ns, ideal clocks | runs/07 |
| block time | at most 116,000 cycles | 115,556 cycles, worst block of the workload run (block 0: every channel initialized, a seventh pass, a dump pending on every lane at every pass end), 444 under the target; the specification's budget now takes the measured writer and loads | sign-off bench, `make bench-phases`, runs/13 |
| memory BIST | under 30,000 cycles | 10,251 cycles; passes in netlist simulation, and on the final netlist of the release run at 8cff119 (`make bist-final`, zero delay) | sign-off bench and gatesim, runs/08, runs/16 |
| coverage | 90% of lines and branches | passes, in CI | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 15 of 20 | sign-off mutants, runs/05 |
| cells | about 31,000 | 79,653 in the synthesized netlist at six lanes (ac020d9), 80,201 at the freeze. The planned size is corrected to about 80,000: the library has no enable flip-flop, so every register that holds its value is a flip-flop with a load multiplexer | sign-off size, runs/synth_lanes.rst, runs/14 |
| utilization | 52% | 51.4% of the core less the reserved corner (50.5% of the whole core, sign-off's figure); cells 1.476 mm2, macros 1.051 mm2 | runs/08 |
| die and core | fixed at RTL freeze from 52%; die area at most 8,783,000 um2 | die 2,963.52 um (8,782,451 um2), core 2,237.76 um, set in the floorplan; the floorplan prints the utilization they give, 50.8% with the expected growth at ac020d9 | runs/08, runs/17 |
| scan chains | three, within 10% | 3,527, 3,528 and 3,528 flip-flops, shift simulation passes | `make scan-shift`, runs/07 |
| global route overflow | none | 0 | runs/08 |
| power, static IR drop | 3% per rail | 88.0 mW and 0.92% in `func`, 116.7 mW and 1.30% in `bist` (release run at 8cff119) | sign-off, `make power-bist`, runs/10 to runs/12 |
| DRC, LVS | clean | both pass in the release run at 8cff119 (DRC in 5,619 s); both pass at 1109557 and on the second pass (density and pad exit rules included) | sign-off, runs/10 to runs/12 |
| antennas | none | 0 (release run at 8cff119, sign-off's antenna check passes); 9 nets at 1109557, 12 on the second pass | sign-off, runs/09 to runs/12 |

The design is one flat level, so its flat timing is the sign-off timing itself.

## Closed and open

Closed: the specification and interface (doc/), the reference model and
generated cases (model/, tests/cases/), the full RTL at six lanes (frozen),
the self-checking testbench with ten runs that pass on the RTL and on both
netlists, the Murphi models, the flow from synthesis to GDS with drivers, modes and antenna stages, the hand-off views,
the scan shift simulation, the four-state reset simulation and the layout
checks.

Open, each in signoff/pending (release run at 8cff119): setup and recovery
at the slow corner and hold in `shift`, and 45 slew and 2 capacitance
misses, most on one reset-tree net that a buf_1 of the last ECO round
drives. The flow changes of runs/17 address each of them, but have not yet
reached a routed database. The cell count is 2.6 times the plan. The worst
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
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks below, then the pad list check and the hand-off views (outside CI; on eight threads the release run at 1109557 took 164 minutes to GDS and 130 more for the sign-off run and the own checks, and the stages added at 8cff119 took 73 minutes on its ECO database); `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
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
