# Enkoping-LKA

Enkoping-LKA is the lookahead intra-cost and frame-size engine of a
transcoding SoC. It takes 2:1 decimated luma as 8x8 blocks on a 64-bit
AXI4-Stream, predicts each block and its 4x4 quarters in eight intra modes,
costs every prediction by 4x4 Hadamard SATD with a QP-indexed lambda, and
sums block costs into frame costs. A least-squares line of step-scaled bits
against frame cost, fitted for each stream and frame type from the
encoders' frame-size reports, turns each frame cost into a predicted frame
size and an encoder buffer trajectory. Records leave on a 32-bit
AXI4-Stream. The block is one flat level, `lka` (top module `lka_top`), in
ASAP7 at a 1.0 GHz core clock and an 800 MHz fabric clock, with four SATD
lanes and ten SRAM macros.

![Placed layout of lka_top](runs/lka_placed.png)

The picture is the placed layout of the run in `runs/02_placement.rst`
(macros in green, the south-east keep-out in purple, the M8 and M9 strap
pairs over the rows).

## Targets and results

**The design is not signed off.** The table gives each target of the
specification against the latest measured figure and the run that made it.
All figures come from commit `65df86a` unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, full load | at most 16.0 core cycles a block | 16.00 | bench `workload`, sign-off `bench` |
| Bench runs on the RTL | all pass | 11 of 11 pass | sign-off `bench` |
| Mutants caught | 85% of 30, 70% of 20 in control | see `runs/03_mutants.rst` | sign-off `mutants` |
| Synthesized cells | at most 102,000 (1.5 x 68,000) | 61,608 (15,045 flops) | `make synth`, `runs/01_first_synthesis.rst` |
| Placed setup slack, SS, func, ideal clocks | no worse than -0.050 ns | +0.039 ns core, +0.313 ns fabric | `make report-place`, `runs/02_placement.rst` |
| Placed netlist equal to the RTL | proved | EQUIVALENT | `make equivalence` |
| Setup and hold in every mode, SS and FF with OCV | met | not yet judged | `runs/04_first_signoff.rst` |
| SLVT share of cells | at most 25% | not yet measured | |
| Static IR drop per rail at full-load power | at most 2.4% | not yet judged | |
| Idle and quarter-load cell power against full load | at most 15% and 40% | not yet measured | |
| Flops behind clock gates, one root gate per unit | at least 95% | not yet measured | |
| No SRAM enabled in any cycle of the idle run | none | bench `idle` checks no record only | |
| BIST passes on every macro, final netlist | pass | passes on the RTL (bench `bist`) | |

## State

Closed: the specification and interface documents, the plan review table,
the reference model, the full RTL at four lanes with all ten macros behind
wrappers, the self-checking testbench with its eleven runs, constraints for
the `func`, `mbist` and `shift` modes, the layout flow through routing and
GDS, scan insertion with eight chains, the floorplan check, and CI through
placement with equivalence and early sign-off.

Open, each listed in `signoff/pending` with its figure: the mutant score,
the whole sign-off run and its misses, the project's own target scripts
(SLVT share, power ratios, clock-gated flop share, SRAM enables at idle,
scan shift simulation, four-state reset simulation, BIST on the final
netlist), coverage in CI and the RTL freeze.

## Building and checking

The project needs the installed `signoff` command, OpenROAD-flow-scripts
at `$FLOW_HOME` with its ASAP7 platform, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also
says which tool runs each step. `build/` holds every result and is never
committed.

| Command | What it does |
|---|---|
| `make unit` | unit benches of every unit and the model's own tests |
| `signoff run signoff/lka.toml --only lock,design,bench,mutants` | the bench on the RTL and the mutant score |
| `make synth` | synthesis, with cells counted by unit |
| `make place` | floorplan, power grid, scan, placement and placed views |
| `make report-place` | placed timing at SS in `func` and congestion |
| `make equivalence` | placed netlist against the RTL |
| `make early` | sign-off constraints and taps on the placed layout |
| `make check-floorplan check-floorplan-fails` | floorplan and scan targets, and the check failing on a bad input |
| `make finish` | clock tree, routing and the final DEF and GDS |
| `make slvt` | SLVT share of the standard cells in the final netlist |
| `make clock-gating` | flops behind clock gates and the root gate of each unit, on the final database |
| `make clock-tree` | insertion delay and skew of each clock at SS and FF, and utilization, on the final layout |
| `make reset-sim` | four-state simulation in which no control output may be unknown after reset |
| `make idle-sram` | SRAM enables over 6,000 idle core cycles, on the RTL |
| `make scan-shift` | a pattern shifted through all eight chains of the final netlist |
| `make power-ratio` | idle and quarter-load cell power against full load, at SS on the final layout |
| `make targets targets-fails` | all seven of the above, and each failing on its bad input in `tests/cases/` |
| `signoff run signoff/lka.toml` | the whole sign-off |
| `bash .ci/run` | the landing checks |

A stage is redone only when the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | RTL, one module a file |
| `sim/` | simulation models of the macros and of the two kit cells in the RTL |
| `model/` | reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches, model tests, the reset, idle, scan and activity benches, and the bad cases of the checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout settings and hooks |
| `scripts/` | floorplan check and the checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout picture |
| `tools/` | tool include, synthesis script, equivalence job, tool versions |
