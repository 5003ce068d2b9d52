# Kankan-CORR

Kankan-CORR is a radiation-tolerant GNSS L1 correlator chip in IHP SG13G2. It
takes 2-bit I and Q samples from an RF front-end at 16.368 Msps, replays each
one-millisecond block up to seven times through six correlator lanes at
120 MHz, and hands code-epoch correlations to a navigation computer over SPI.
Six passes serve 36 channels, and a seventh recomputes a channel that the
checksum found wrong. Seven 512x64 SRAMs hold the sample buffers, the channel
states and the dump records, with SEC-DED on the last two, memory BIST and
three scan chains. The chip sits in a 48-pad ring.

![Placement 05](runs/placement_05.png)

The design is **not signed off**. It has been taken through placement. Clock
tree, routing, GDS and the full sign-off run are the next work.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| `clk` setup, slow corner | 120 MHz, WNS at least 0 | +0.008 ns after placement, ideal clocks (placement goal -0.42 ns met) | runs/07_timing_driven_placement.rst |
| hold, fast corner | at least 0 | -0.285 ns after placement, ideal clocks, not yet repaired | runs/07 |
| block time | at most 116,000 cycles | 98,834 cycles, worst block of the workload run (six passes, every channel initialized in block 0) | `signoff run --only bench`, commit b4cb455 |
| memory BIST | under 30,000 cycles | 10,251 cycles | same |
| coverage | 90% of lines and branches | passes | `signoff run --only coverage`, commit b4cb455 |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30, 14 of 20 (open, in signoff/pending) | runs/05_function_checks.rst |
| cells | about 31,000 | 68,263 without buffers at six lanes (before the checker was pipelined) | runs/synth_lanes.rst, runs/03 |
| utilization | 52% | 49.1% of the core less the reserved corner (48.2% of the whole core), die 2,963.52 um, core 2,237.76 um | runs/07 |
| scan chains | three, within 10% | 3,528, 3,528 and 3,529 flip-flops | runs/06, unchanged in runs/07 |
| global route overflow | none | 0 at the placement estimate | runs/07 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run (no GDS yet) | |
| port budgets, slew, crossings | the specification's limits | constraints written, not yet timed on a routed database | |

The design is one flat level, so its flat timing is the sign-off timing itself.

## Closed and open

Closed: the specification and interface (doc/), the reference model and
generated cases (model/, tests/cases/), the full RTL at six lanes, the
self-checking testbench with ten runs that pass on the RTL, the Murphi models of
the channel-state protocol and the load pipeline, the flow through placement
with scan, and the floorplan check.

Open: hold repair, clock tree, routing, GDS with seal ring and fill,
the full sign-off run in all three modes, IR drop in `func` and `bist`, the
netlist BIST simulation, the scan shift simulation, and the mutant survivors.
The testbench runs take 42 to 58 s together against the 40 s that sign-off prefers. The worst measured block
has six passes. A block with a seventh pass and initialization on every channel
is budgeted in the specification at about 115,059 cycles but has no figure of
its own yet. The cell count is 2.2 times the plan even at six lanes.

## Using the repository

The test command is

    make ci

It runs the reference model's own tests, the sign-off command's lock, design
and bench checks, the flow through placement, the floorplan and scan check, and
the early sign-off run on the placed database. CI calls it through `.ci/run`.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each kept while the hash of its inputs is unchanged |
| `make check-floorplan` | utilization, reserved corner, pin sides, macro orientation, layers and chains |
| `make cases`, `make cases-check` | regenerate the model-driven test cases, or check the committed ones |
| `make model` | the Murphi models (outside CI, needs the Debian package `rumur`) |
| `make function` | `signoff run --only lock,design,bench` |

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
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
