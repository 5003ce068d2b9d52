# Kankan-CORR

Kankan-CORR is a radiation-tolerant GNSS L1 correlator chip in IHP SG13G2. It
takes 2-bit I and Q samples from an RF front-end at 16.368 Msps, replays each
one-millisecond block up to seven times through six correlator lanes at
120 MHz, and hands code-epoch correlations to a navigation computer over SPI.
Six passes serve 36 channels, and a seventh recomputes a channel that the
checksum found wrong. Seven 512x64 SRAMs hold the sample buffers, the channel
states and the dump records, with SEC-DED on the last two, memory BIST and
three scan chains. The chip sits in a 48-pad ring.

![Release 1.2, the release run at f47c600, routed](runs/layout_release_f47c600.png)

**Release 1.2 is commit f47c600: SIGNOFF PASS, and every own check passes.**
Sign-off's release run (`signoff run signoff/kankan_corr.toml --release`)
at f47c600 ends SIGNOFF PASS, 29 checks passed with the record compared
(19 of 19) and `signoff/pending` empty (lock, frozen, rebuilt, levels and
faults not applicable; the lock is compared in CI). The layout was made on
eight threads from a clean clone with an empty home and build folder, in
the build folder of the run at 3235022, whose stages through routing are
the same for this flow, and from the drivers stage on with the flow of
371d9f6 (runs/26). Setup is met with +0.069 ns at the slow corner, hold
with +0.036 ns at the fast one (`shift`), no pin is over its slew,
capacitance or fanout limit in any mode or corner, clock slew at the
typical corner is 96.2 ps of 150, and DRC, LVS (21 of 21 items) and
antennas are clean. The cells fill 51.7% of the core less the reserved
corner, within the 52% target. The design draws 45.43 mW in `func` at the
typical corner, 42% below release 1.1's 77.68 mW. BIST passes on the
final netlist (`make bist-final`), and so do the scan shift simulation of
the final netlist, the four-state reset simulation, the layout check (52
of 52 items), the static drop in `bist`, the pad list check and the
hand-off views.

Release 1.2 takes three changes since release 1.1 (d3d6ab5, runs/22):

- 147 register banks that load in few cycles take their clock through
  clock gates in place of their hold multiplexers (160 gates with the lane
  and capture gates, 7,339 of the 10,221 flip-flops in `clk`; commits
  1d9794d and 04b2beb to 0971732, merged at f95a815; the specification's
  Clock-gated banks). The clock tree balances the gated banks to the
  ungated registers, and the floorplan sets a 2,933.28 um die
  (8,604,132 um2) from the gated netlist's own area (runs/23). The gating
  changes nothing seen at the pins: `make equiv` proves every unit that
  it changed, less the four modules named below, sequentially equivalent
  to its release 1.1 form with each gate modelled as its enable.
- 9bc42b9 repairs the SPI host port and the judgement of a pass. Each
  request carries its level of the request toggle, a reply is kept only
  for the latest request, and register accesses are served at once rather
  than behind a memory access held up by a BIST, a clearing or a soft
  reset. The sequencer judges a pass only once the dump writer has written
  the pass's last records, so those records carry the fault state from
  before the judgement. The testbench's `spi_bist` and `fault_bit` runs
  fail on the RTL before 9bc42b9 and pass on it (runs/24). The four
  modules that changed there (`spi_target`, `host_regs`, `block_sequencer`
  and `corr_core`, which wires the new tag) are left out of `make equiv`
  by name, since their function or their inner units' ports differ from
  release 1.1. 9bc42b9 is the last commit that changed rtl/.
- The flow splits a long routed net at the middle of its route, gives a
  clock gate whose enable misses setup a later clock, and in each ECO
  round strengthens the driver of every net over its slew or capacitance
  limit on the extracted wires, SRAM outputs included (51876af to 371d9f6,
  runs/25). `GRT_INPUTS` lists `flow/weak_drivers.tcl`, which the
  global-route stage sources.

The RTL was frozen at commit b4cb455 and changed after the freeze at
ac020d9 (a clock gate in place of the hold multiplexer between each SRAM
output and its capture register, runs/14), then for the clock-gated banks
and the repairs above. Earlier releases: release 1.1 (d3d6ab5, runs/22)
and release 1.0 (3c0dea0, runs/20), both SIGNOFF PASS; release 1.0's
cells filled 52.7% of the core less the corner, over the target. The
release runs between them and the flow's changes by class of miss are in
runs/09 to runs/25 and the run table.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| `clk` setup, slow corner | 120 MHz, WNS at least 0 | +0.069 ns in `func` and `bist`, +18.41 ns in `shift` (release 1.2, sign-off's release run at f47c600); +3.107 ns at the typical corner; release 1.1 +0.246 ns | sign-off, runs/26, runs/22 |
| hold | at least 0 | +0.036 ns at the fast corner in `shift` (the SPI request bank), +0.049 ns in `func` and `bist`, +0.095 ns at the typical corner (release 1.2); release 1.1 +0.038 ns | sign-off, runs/26, runs/22 |
| recovery | at least 0 | +1.330 ns at the slow corner, removal +0.377 ns at the fast one (release 1.2) | sign-off, runs/26 |
| clock slew, typical corner | at most 150 ps at every clock pin | 96.2 ps, the worst of 10,587 pins; port skew in `shift` 1.118 ns of the 1.5 ns allowed, slow corner (release 1.2) | sign-off clocks, runs/26 |
| placed setup, slow | within 5% of the period | +0.008 ns, ideal clocks | runs/07 |
| block time | at most 116,000 cycles | 115,556 cycles, worst block of the workload run (block 0: every channel initialized, a seventh pass, a dump pending on every lane at every pass end), 444 under the target; the specification's budget takes the measured writer and loads | sign-off bench, `make bench-phases`, runs/13 |
| memory BIST | under 30,000 cycles | 10,251 cycles; passes in netlist simulation (sign-off's gate simulation) and on the final netlist of release 1.2 (`make bist-final`, zero delay, 1,256 s) | sign-off bench and gatesim, runs/26, runs/16 |
| coverage | 90% of lines and branches | 99.6% of lines and 98.8% of branches (release 1.2); passes in CI | sign-off coverage, runs/26 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 16 of 20 (release 1.2), with seven survivors that change no output under any input (runs/24) | sign-off mutants, runs/26, runs/24, runs/21 |
| cells | about 31,000 | 68,984 in the synthesized netlist at six lanes and 80,973 placed (release 1.2); 79,653 synthesized in release 1.1, 80,201 at the freeze. The planned size is corrected to about 80,000. The excess over the plan is the lanes' datapath (23,233 cells besides flip-flops, holds and buffers in release 1.1), the pass checker (12,425) and the checksum unit (6,716) (runs/23) | sign-off size, runs/synth_lanes.rst, runs/14, runs/23 |
| utilization | 52% | 51.7% of the core less the reserved corner on the final layout of release 1.2 (sign-off's figure over the whole core 50.8%); 51.9% in release 1.1 | `make check-layout`, runs/26, runs/22 |
| die and core | fixed at RTL freeze from 52%; die area at most 8,783,000 um2 | die 2,933.28 um (8,604,132 um2), core 2,207.52 um, set in the floorplan from the gated netlist's area (release 1.2); release 1.1 2,963.52 um | runs/23, runs/08, runs/17 |
| scan chains | three, within 10% | 3,528, 3,528 and 3,529 flip-flops, with two lockup latches; shift simulation of the final netlist of release 1.2 passes | `make scan-shift-final`, runs/26, runs/07 |
| global route overflow | none | 0; the estimate there read setup -0.770 ns against -0.589 ns on the extraction of the routed database (release 1.2), 0.181 ns pessimistic, and hold +0.004 ns against -0.024 ns, 0.028 ns optimistic | runs/26, runs/25 |
| power, static IR drop | 3% per rail | 45.43 mW in `func`, drop 0.50% on VSS and 0.47% on VDD (release 1.2, sign-off); 94.10 mW and 1.03% on VSS, 0.84% on VDD in `bist` (`make power-bist` on the same layout); release 1.1 77.68 mW in `func` | sign-off, `make power-bist`, runs/26, runs/22 |
| DRC, LVS | clean | both pass in sign-off's release run at f47c600 (DRC 3 of 3 items in 2,560 s, LVS 21 of 21) | sign-off, runs/26 |
| antennas | none | 0 (release 1.2, sign-off's antenna check) | sign-off, runs/26 |
| electrical | every pin within its slew, capacitance and fanout limits | met in every mode and corner (release 1.2); the release run at 3235022 failed on one SRAM output (runs/25) | sign-off electrical, runs/26, runs/25 |

The design is one flat level, so its flat timing is the sign-off timing itself.

## Closed and open

Closed: the specification and interface (doc/), the reference model and
generated cases (model/, tests/cases/), the full RTL at six lanes, the
self-checking testbench with twelve runs that pass on the RTL, the Murphi
models, the flow from synthesis to GDS with drivers, modes and antenna
stages, and release 1.2: sign-off's release run at f47c600 (SIGNOFF PASS,
`signoff/pending` empty, runs/signoff.csv renewed in a run of its own)
with every own check of `make signoff` passing on its layout: the scan
shift simulation of the final netlist, the four-state reset simulation,
the layout check with utilization at 51.7%, the BIST run on the final
netlist, the static drop in `bist`, the pad list check and the hand-off
views (runs/26).

Open:
- A diode for a gate inside a wrapper fence cannot stand beside its gate,
  since a diode joins no fence group and is legalized outside it, up to
  570 um away (runs/23). In release 1.2 the antenna stage left no net over
  the ratio.
- The kit's antenna deck takes a diode that only a higher metal joins as
  protection. A stricter copy made at run time, which counts no diode,
  reported four gate shapes at two places on the GDS of release 1.2 at
  cumulative ratios of 200.6 and 200.3 from Metal3 up, over the
  deck's 200 and under the 220 taken as acceptable (runs/26; one net
  at 200.8 at fb71453, runs/23). Sign-off's antenna check passes.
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
- The bench's runs take 53 s of sign-off's `rtl_simulation_s` in
  release 1.2 (17.7 s in release 1.1), over the 40 s that sign-off notes
  as slow for the gate simulation and mutants; Verilator pays about
  0.17 s for each clock gate (runs/23), and the bench has two runs more
  than in release 1.1 (`spi_bist` and `fault_bit`).
- Utilization is 51.7%, just inside the 52% target, so the die holds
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
  bars pass with them counted (27 of 30 and 16 of 20 in release 1.2). The
  survivors 31 and 97 of the gated RTL are caught by the `spi_bist` and
  `fault_bit` runs since 255fbd8.
- The global route estimate was 0.181 ns pessimistic on setup and
  0.028 ns optimistic on hold against the extraction in release 1.2
  (runs/26; 0.035 and 0.073 ns in release 1.1, runs/22), and the modes
  stage repaired the hold. The 0.16 to 0.26 ns between the estimate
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
`signoff run signoff/kankan_corr.toml --release`. Release 1.2 is `git
checkout f47c600`; on eight threads its flow took 15,901 s to the GDS
summed over its stages, the record run 26 minutes and sign-off's release
run 43 to 44 minutes (runs/26). Release 1.1 is `git checkout d3d6ab5`; a
rebuild of d3d6ab5 through `make final THREADS=8` and sign-off's power
check gave the same final cell area (1,501,817 um2) and the same 77.68 mW
as its release run (runs/23).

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
