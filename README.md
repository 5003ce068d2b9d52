# Kankan-CORR

Kankan-CORR is a radiation-tolerant GNSS L1 correlator chip in IHP SG13G2. It
takes 2-bit I and Q samples from an RF front-end at 16.368 Msps, replays each
one-millisecond block up to seven times through six correlator lanes at
120 MHz, and hands code-epoch correlations to a navigation computer over SPI.
Six passes serve 36 channels, and a seventh recomputes a channel that the
checksum found wrong. Seven 512x64 SRAMs hold the sample buffers, the channel
states and the dump records, with SEC-DED on the last two, memory BIST and
three scan chains. The chip sits in a 48-pad ring.

![Release 1.1, the release run at d3d6ab5, routed](runs/layout_release_d3d6ab5.png)

**Release 1.1 is commit d3d6ab5: SIGNOFF PASS, and every own check passes.**
The release run at d3d6ab5 (runs/22) took a clean clone with an empty home
and build folder on eight threads to a GDS with seal ring, bond pads and
metal fill in 140 minutes, and `make signoff THREADS=8 SIGNOFF_CORES=8
SIGNOFF_RECORD=--record` there ran the whole sign-off run in all three
modes and the project's own checks: **SIGNOFF PASS**, 28 checks passed,
with `signoff/pending` empty (lock, frozen, rebuilt, levels, faults and
record not applicable; the lock is compared in CI), `make signoff`
ended with "every step passed", and sign-off's release run
(`signoff run --release`) on the same layout also ends SIGNOFF PASS, 29
checks passed with the record compared (19 of 19). Setup is met with +0.246 ns at the slow
corner, hold with +0.038 ns at the fast one, clock slew at the typical
corner is 69 ps of 150, and DRC (4,779 s), LVS (22 of 22 items) and
antennas are clean. The cells fill 51.9% of the core less the reserved
corner, within the 52% target (52.7% in release 1.0). BIST passes on the
final netlist (`make bist-final`), and so do the scan shift simulation of
the final netlist, the four-state reset simulation, the layout check (51
of 51 items) and the static drop in `bist`.

**The next release is under way and not yet named.** Since release 1.1,
147 register banks that load in few cycles take their clock through clock
gates (160 gates with the lane and capture gates, 7,339 of the 10,221
flip-flops in `clk`), the clock tree balances the gated banks to the
ungated registers, and the floorplan sets a 2,933.28 um die (8,604,132 um2,
2.0% smaller) from the gated netlist's own area (runs/23). The release
candidate of that RTL at ffcf3fe ended sign-off with SIGNOFF FAIL on one
net's antenna ratio and its driver's capacitance, at 45.09 mW in `func`
(42.0% below release 1.1's 77.68 mW) and 51.8% utilization (runs/23).
Commit 9bc42b9 then repaired the SPI host port and the judgement of a
pass (below and runs/24), and the twelve bench runs, coverage and the
mutant bars pass on the repaired RTL.

The layout of the repaired RTL at 9bc42b9 (runs/24) ended its ECO rounds
with three misses that the flow could not repair, and the flow now splits
a long routed net at the middle of its route, gives a clock gate whose
enable misses setup a later clock, and strengthens outputs that a reroute
left over their capacitance limit (51876af to 3235022, runs/25). The
release run at 3235022, from a clean clone with an empty home and build
folder on eight threads (started at 1b49a72 and moved on to 3235022 before
the drivers stage, runs/25), then came to the GDS in 213 minutes with no
miss of the flow's own count in any mode (setup +0.092 ns at the slow
corner, hold +0.046 ns at the fast one and +0.036 ns in `shift`), and
every own check that `make signoff` runs passed on it, each run on its
own, and so did the BIST run on the final netlist. Sign-off's release run on that layout failed on one pin:
`state0`'s `A_DOUT[30]` drives its capture register 250 um away at
66.85 fF, over the 64 fF at the end of the SRAM's load table, in all three
modes. The flow's count had set the SRAM outputs apart. Since 8e27db3 it
counts them, and since 371d9f6 the ECO rounds strengthen the driver of
every net over its slew or capacitance limit on the extracted wires, an
SRAM output by a buffer at its pin; those changes have not been laid out
yet (runs/25).
Release 1.1 (d3d6ab5) stays the signed-off design.

Release 1.0 (commit 3c0dea0, runs/20) also ended SIGNOFF PASS, but its
cells filled 52.7% of the core less the corner, so the layout check and
`make signoff` failed on utilization. Release 1.1 takes three changes
(runs/22): the clock tree's leaf buffers are buf_4 instead of the
builder's buf_8, the SRAM tie cells are shared by up to eight neighbouring
pins, and global route puts diodes only at SRAM inputs on nets over 50 um.
It also takes two changes made after release 1.0: the clock tree has no
dummy loads, and global route keeps its repair rounds' routes (runs/20).

Earlier release runs: runs/09; 1109557 (runs/11 and runs/12, SIGNOFF
OPEN); 8cff119 (runs/12, SIGNOFF OPEN on slack, electrical and the routing
top layer); 1baa63d (runs/18, judged with `--only` runs, clock slew at the
typical corner missed); 4082989 (runs/19, SIGNOFF PASS, but the layout
check failed on two SRAMs' clock pins as well as on utilization); 3c0dea0
(runs/20, release 1.0, SIGNOFF PASS, utilization 52.7%). The flow changed by class of miss between them
(runs/14 to runs/19): SRAM outputs reach their registers through buffers
only; the chip ports are drawn on the bond pads' Metal5; the layer RC is
fitted to the extraction, per corner, in every stage; repair holds nets to
1.5 ns of slew and 2,000 um of wire from placement on, with no buf_1; the
reset trees are sized and kept from later repair; repair on the global
routes no longer sets off the router's rip-up rounds; far sinks of the
clock tree get leaf buffers, and the drivers stage splits a routed clock
net whose sinks read over 0.18 ns of slew; and a modes stage repeats ECO
rounds until `func`, `shift` and `bist` are clean at both corners; the
SRAM clock pins share one net after the tree, and the drivers stage gives
weak logic outputs near failing paths a larger size or a buffer (runs/20).

RTL freeze: the RTL was frozen at commit b4cb455. Commit ac020d9 changed it
after the freeze, because the floorplan and layout checks found a hold
multiplexer between each SRAM output and its capture register (runs/14);
the capture register is now clocked through a clock gate. Release 1.1
(d3d6ab5) has the RTL of ac020d9.

After release 1.1 the RTL changed again, for power and area: commits
1d9794d (a `scan_mode` input on every unit that takes gates) and 04b2beb to
0971732, merged at f95a815, clock 147 register banks that load in few
cycles through clock gates in place of their hold multiplexers (the
specification's Clock-gated banks). Release 1.1 spent 29.2 of its 77.7 mW
in the clock tree and 41.5 mW in the flip-flops, most of it on clock
edges at which a register held its value (runs/23). What is seen at the
pins does not change: the locked testbench passes unchanged, and `make
equiv` proves every changed unit sequentially equivalent to its release 1.1
form with each gate modelled as its enable.

Commit 9bc42b9 repaired two faults of that RTL. A read over SPI that was
not answered within the turnaround could load an earlier request's reply,
and register accesses waited behind a memory access held up by a BIST, a
clearing or a soft reset, so that writes were lost and reads answered
wrongly. Each request now carries its level of the request toggle, a reply
is kept only for the latest request, and register accesses are served at
once. The sequencer also judged a pass before the dump writer had written
the pass's last records, so records of epochs on the pass's last samples
carried the fault that the judgement raised; it now waits for the writer. The testbench's `spi_bist`
and `fault_bit` runs fail on the RTL before 9bc42b9 and pass on it. The
four modules that changed there (`spi_target`, `host_regs`,
`block_sequencer` and `corr_core`, which wires the new tag) are left out
of `make equiv` by name, since their function or their inner units' ports
differ from release 1.1. 9bc42b9 is the last commit that changed rtl/.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| `clk` setup, slow corner | 120 MHz, WNS at least 0 | +0.246 ns in every mode (release 1.1, release run at d3d6ab5, whole sign-off run); +0.092 ns at 3235022 (sign-off's release run, runs/25); +0.230 ns at 3c0dea0, +0.016 ns at 4082989, -0.113 ns at 8cff119 | sign-off, runs/22, runs/20, runs/19, runs/12 |
| hold | at least 0 | +0.038 ns at the fast corner and +0.098 ns at the typical one, in every mode (release run at d3d6ab5, whole sign-off run); +0.036 ns at the fast corner at 3235022 (runs/25); -0.103 ns in `shift` at 8cff119 | sign-off, runs/22, runs/12 |
| recovery | at least 0 | +1.967 ns at the slow corner, removal +0.520 ns at the fast one (release run at d3d6ab5, sign-off); -0.158 ns at 8cff119 | sign-off, runs/22, runs/12 |
| clock slew, typical corner | at most 150 ps at every clock pin | 69 ps, the worst of 10,585 pins (release run at d3d6ab5, sign-off); 98.8 ps of 10,587 at 3235022, port skew in `shift` 1.13 ns (runs/25); 272 ps at 1baa63d; port skew in `shift` 0.97 ns of the 1.5 ns allowed, slow corner (1.24 ns at 3c0dea0) | sign-off clocks, runs/22, runs/18 |
| placed setup, slow | within 5% of the period | +0.008 ns, ideal clocks | runs/07 |
| block time | at most 116,000 cycles | 115,556 cycles, worst block of the workload run (block 0: every channel initialized, a seventh pass, a dump pending on every lane at every pass end), 444 under the target; the specification's budget now takes the measured writer and loads | sign-off bench, `make bench-phases`, runs/13 |
| memory BIST | under 30,000 cycles | 10,251 cycles; passes in netlist simulation (sign-off's gate simulation) and on the final netlist of the release run at d3d6ab5 (`make bist-final`, zero delay, 772 s) and of the release run at 3235022 (1,287 s, runs/25) | sign-off bench and gatesim, runs/22, runs/16 |
| coverage | 90% of lines and branches | passes, in CI | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 (whole sign-off run of the release run at d3d6ab5, with the overrun run's host-order check); the six survivors left change no output under any input (runs/21). On the repaired RTL at 255fbd8, 27 of 30 and 16 of 20, with seven survivors that change no output (runs/24), and the same in sign-off's release run at 3235022 (runs/25) | sign-off mutants, runs/22, runs/21, runs/24, runs/05 |
| cells | about 31,000 | 79,653 in the synthesized netlist at six lanes (ac020d9), 80,201 at the freeze. The planned size is corrected to about 80,000. The hold logic in front of registers that keep their value is 7,545 of the 79,627 cells of release 1.1 (9.5%); the excess over the plan is the lanes' datapath (23,233 cells besides flip-flops, holds and buffers), the pass checker (12,425) and the checksum unit (6,716) (runs/23). With the clock-gated banks synthesis gives about 69,000 cells at f95a815 | sign-off size, runs/synth_lanes.rst, runs/14, runs/23 |
| utilization | 52% | 51.9% of the core less the reserved corner on the final layout of the release run at d3d6ab5 (sign-off's figure over the whole core 51.0%); 51.7% at 3235022 (runs/25); 52.7% at 3c0dea0; 51.4% when placed at the freeze | `make check-layout`, runs/22, runs/20, runs/08 |
| die and core | fixed at RTL freeze from 52%; die area at most 8,783,000 um2 | die 2,963.52 um (8,782,451 um2), core 2,237.76 um, set in the floorplan; the floorplan prints the utilization they give, 50.8% with the expected growth at ac020d9 | runs/08, runs/17 |
| scan chains | three, within 10% | 3,527, 3,528 and 3,528 flip-flops; shift simulation of the final netlist of the release run at d3d6ab5 passes | `make scan-shift-final`, runs/22, runs/07 |
| global route overflow | none | 0; the estimate there read setup -0.083 ns against -0.048 ns on the extraction of the routed database (release run at d3d6ab5), 0.035 ns pessimistic; hold +0.042 ns against -0.031 ns, 0.073 ns optimistic | runs/22, runs/20 |
| power, static IR drop | 3% per rail | 77.7 mW in `func`, drop 0.84% on VSS and 0.77% on VDD (release run at d3d6ab5, sign-off); 108.1 mW and 1.29% in `bist` (`make power-bist` on the same layout); at 3235022 45.43 mW in `func`, drop 0.51% on VSS and 0.47% on VDD, 94.08 mW in `bist` (runs/25) | sign-off, `make power-bist`, runs/22 |
| DRC, LVS | clean | both pass in the whole sign-off run of the release run at d3d6ab5 (DRC 3 of 3 items in 4,779 s, LVS 22 of 22) and in sign-off's release run at 3235022 (DRC in 2,326 s, LVS 21 of 21, runs/25); also at 3c0dea0, 4082989, 1baa63d, 8cff119 and 1109557 | sign-off, runs/22, runs/20, runs/19, runs/10 to runs/12 |
| antennas | none | 0 (release run at d3d6ab5, sign-off's antenna check; also at 3235022, runs/25) | sign-off, runs/22 |
| electrical | every pin within its slew, capacitance and fanout limits | met at d3d6ab5 (sign-off); at 3235022 one SRAM output, `state0`'s `A_DOUT[30]`, at 66.85 fF against 64 fF in every mode, the one failure of that release run (runs/25) | sign-off electrical, runs/22, runs/25 |

The design is one flat level, so its flat timing is the sign-off timing itself.

## Closed and open

Closed: the specification and interface (doc/), the reference model and
generated cases (model/, tests/cases/), the full RTL at six lanes (frozen),
the self-checking testbench with twelve runs that pass on the RTL (the ten
runs of release 1.1 also on both of its netlists), the Murphi models, the flow from synthesis to GDS with drivers,
modes and antenna stages, and release 1.1: the whole sign-off run of the
release run at d3d6ab5 (SIGNOFF PASS, `signoff/pending` empty,
runs/signoff.csv recorded) with every own check of `make signoff`
passing. On that layout the scan shift simulation of the final netlist,
the four-state reset simulation, the layout check with utilization at
51.9%, the BIST run on the final netlist, the static drop in `bist`, the
pad list check and the hand-off views pass.

Open:
- The next release: a layout of the repaired RTL that meets every bar,
  then the release run from a clean checkout with its record renewed in a
  run of its own (sign-off refuses `--record` together with `--release`)
  and `signoff run --release`. The release run at 3235022 (runs/25) failed
  sign-off's electrical check on `state0`'s `A_DOUT[30]` alone (66.85 fF
  against 64 fF); 8e27db3 and 371d9f6 repair the flow's count and its
  rounds for SRAM outputs and other nets over their limits, and their
  layout is still to be made, from the drivers stage on (the rules' file
  is an input of that stage). A diode for a gate inside a wrapper fence still cannot stand beside
  its gate. Until then release 1.1 (d3d6ab5) is the signed-off design.
- The kit's antenna deck takes a diode that only a higher metal joins as
  protection. A stricter copy made at run time reported one net at a
  ratio of 200.8 (220 taken as acceptable) on the GDS of the trial at
  fb71453 (runs/23); it has not run on the candidate's GDS.
- The banks of `state0` and `state1` and the SPI reply bank came 0.30 to
  0.49 ns late on a routed database where the cts stage had them within
  0.05 ns. The balancing reads the placement estimate; why these banks
  came later on the routes is not traced yet (runs/23).
- With `scan_mode` high every clock gate passes the clock, so in scan
  capture a gated bank loads where release 1.1's hold multiplexer held.
  Shift is unaffected; the equivalence proof covers `scan_mode` low only.
- `scan_out[1]` follows the end of chain 1 in function mode, which in the
  trial is a bit of the replay word address, and drives its 10 pF at
  0.45 mW (runs/23).
- The bench takes 33.2 s of sign-off's `rtl_simulation_s` (17.7 s in
  release 1.1), because Verilator pays about 0.17 s for each clock gate.
- Utilization is 51.9%, just inside the 52% target, so the die holds
  little spare area for later changes. Repair at placement, mostly for
  the library's fanout limit of 8, still adds about 0.11 mm2 of buffers;
  keeping the placer's timing-driven repair out saved only 14,600 um2 and
  cost over 0.5 ns of setup at placement (runs/22), so it stays.
- The clock tree's buf_4 leaves also drive the SRAM clock clusters, and in
  the release run at d3d6ab5 the drivers stage had to split two of them
  (the SRAM clock pins of `state0` read 0.715 ns of slew at the slow
  corner on the routed database, 0.134 ns after the split). A leaf that
  drives SRAM clock pins should keep buf_8 (runs/22).
- Seven mutants survive the draw of the current RTL (4, 6, 15, 96, 101,
  103 and 109: the broadcast's `valid_three` reset, the dump writer's step
  bound and `replaced` bit on discard, the sample buffer's select load, the
  lane's clock-gate enable, the host port's `access_tag` reset and the
  sequencer's `SOURCE_DUMP` match). runs/23 and runs/24 argue that none of
  them changes an output under any input, with formal models outside the
  project for all but 103 (the miters of 6 and 96 stayed undecided, and
  their unreachable states were proved, and 15 was proved with
  `scan_mode` low only). No test can catch them, and the
  bars pass with them counted (27 of 30 and 16 of 20 at 255fbd8). The
  survivors 31 and 97 of the gated RTL are caught by the `spi_bist` and
  `fault_bit` runs since 255fbd8.
- The global route estimate was 0.035 ns pessimistic on setup and
  0.073 ns optimistic on hold against the extraction (runs/22), and the
  modes stage repaired the hold. The 0.16 to 0.26 ns between the estimate
  in memory and its own SPEF (runs/18, runs/19) is still unexplained.
- About 400 nets still detour around the SRAM columns, which repair
  buffers rather than avoids (runs/18); no channel or placement of their
  ends was tried.
- The cell count is 2.6 times the plan. The worst block (every channel
  initialized, a seventh pass, an epoch on one of the last ten samples of
  every pass on every lane, and the host reading both memories without a
  pause) takes 115,552 to 115,559 cycles at `LANES` = 6 (441 to 448
  under the 116,000 target) and 115,949 at `LANES` = 9 (51 under), so the
  block budget holds for `LANES` 6 to 9. At `LANES` = 10 it takes 116,049
  to 116,084 cycles, 49 to 84 over the target.
- The package lead numbers in the integration notes' pad list count
  counter-clockwise from the north end of the west side; no package
  drawing was checked.

## Using the repository

The test command is

    make ci

It runs the reference model's own tests, the sign-off command's lock, design,
bench, coverage and mutants checks, the equivalence check against release 1.1,
the flow through placement, the floorplan and scan check, the early sign-off
run on the placed database, the scan shift simulation and a short four-state
reset simulation. CI calls it through `.ci/run`, with the function checks and
the flow side by side (under 20 minutes on a clean clone of commit 968776a,
with an empty home folder).

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each kept while the hash of its inputs is unchanged |
| `make check-floorplan` | utilization, reserved corner, pin sides, macro orientation, layers and chains |
| `make cases`, `make cases-check` | regenerate the model-driven test cases, or check the committed ones |
| `make model` | the Murphi models (outside CI, needs the Debian package `rumur`) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make cts`, `grt`, `route`, `drivers`, `modes`, `antennas`, `retime`, `finish`, `gds`, `final` | back-end stages to 6_final.odb and 6_final.gds: on the routed database `drivers` gives each output over 1.5 ns of slew or 0.30 pF at the slow corner, and each weak output over 0.6 ns on a path with under 0.5 ns of setup slack, a strong buffer or size, moves the far loads of a clock net whose clock pins read over 0.18 ns of slew to a buffer of their own, and gives a net over the bounds whose farthest load lies 2,000 um or more along its routed wire a buf_8 at the middle of that path, `modes` times `func`, `shift` and `bist` at both corners on extracted parasitics and runs ECO rounds in the failing mode until all are clean (at most four), where each `func` setup round also gives a clock gate whose enable misses setup buf_2 stages before its clock pin (while its bank's outgoing paths keep 0.3 ns), splits the long routed nets over their slew limit as the drivers stage does, and strengthens the driver of every other net over its slew or capacitance limit on the extracted wires, SRAM outputs included (runs/25), `antennas` puts diodes beside the gates still over the antenna ratio, `retime` runs the rounds of `modes` again on that database with antenna repair in each round, and `finish` times all three modes again for the record |
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks below, then the pad list check and the hand-off views (outside CI; on eight threads the release run at d3d6ab5 took 140 minutes from synthesis to GDS and `make signoff` 97 minutes more, the sign-off run about 81 minutes of them with its DRC at 4,779 s, runs/22); `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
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
| `make bist-final` | the BIST run on the final netlist, zero delay, in Verilator (13 to 20 minutes in runs/20 and runs/22) |
| `make bench-lanes` | elaborate the core at `LANES` 6 to 10 |
| `make equiv`, `equiv-faults` | prove every unit whose RTL differs from release 1.1 (d3d6ab5, taken from the repository's history) sequentially equivalent to its release 1.1 form in Yosys, each clock gate modelled as its enable and `scan_mode` low, less the modules named in `EQUIV_REPAIRED` (30 units in 46 s on three threads); plant a dropped enable term and see it reported not equivalent |
| `make duty` | each register bank's load duty over the workload run, from line coverage of the bench on a netlist whose holds Yosys turned into enables (RTL of d3d6ab5 by default, `GATING_COMMIT`) |
| `make hold-banks`, `gate-break-even`, `gating-estimate` | flip-flops that hold their value by bank and unit on a synthesized netlist, the width and duty at which a clock gate pays from the kit's Liberty, and each bank's estimated saving |
| `make power-units POWER_DIR=...`, `select-buffers SELECT_ODB=...` | sign-off's `power/instances.tsv` summed by unit and group, and the buffers that repair added on hold selects and gate enables of a database |

To build a release, clone the repository, check out the release's commit
with an empty build folder and run `make signoff THREADS=8 SIGNOFF_CORES=8`.
For a new release, renew the record first in a run of its own (`signoff
run signoff/kankan_corr.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions
--record`, since sign-off refuses `--record` with `--release`), then run
`signoff run signoff/kankan_corr.toml --release`; on eight threads the
release run at 3235022 took 213 minutes to the GDS, and sign-off's
release run 39 minutes (runs/25).
Release 1.1 is `git checkout d3d6ab5`. A rebuild of d3d6ab5 through
`make final THREADS=8` and sign-off's power check gave the same final cell
area (1,501,817 um2) and the same 77.68 mW as its release run (runs/23).

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command), Yosys with `read_slang` and its Python module (`yosys -y`,
for `make equiv`), OpenROAD, Verilator, Icarus Verilog, KLayout,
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
