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

![Routed layout of lka_top](runs/lka_final.png)

The picture is the routed layout of run 05 (`runs/05_signoff.rst`): the
macros in green along the data flow from the west pins eastward, the
south-east keep-out hatched, and the M8 and M9 strap pairs over the core.

## Targets and results

**The design is not signed off.** The table gives each target of the
specification against the latest measured figure and the run that made it.
Sign-off figures come from the whole run 05 on the layout of commit
`b60afe6`; the project's own checks ran on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, full load | at most 16.0 core cycles a block | 16.00 | sign-off `bench`, run `workload` |
| Setup and hold in `func`, `mbist` and `shift`, SS and FF, 5% OCV | met | met: +0.022 ns setup, +0.007 ns hold | sign-off `slack` |
| SLVT share of cells | at most 25% | 3.89% | `make slvt` |
| Static IR drop per rail at full-load power | at most 2.4% | **3.46% VDD, 3.87% VSS** | sign-off `ir` |
| Cell power at idle against full load | at most 15% | 12.4% | `make power-ratio` |
| Cell power at quarter load against full load | at most 40% | **55.1%** | `make power-ratio` |
| Flops behind clock gates, one root gate per unit | at least 95%, one each | **92.91%**, one each | `make clock-gating` |
| No SRAM enabled in any cycle of the idle run | none | none in 6,000 cycles | `make idle-sram` |
| BIST passes on every macro, final netlist | pass | pass | sign-off `gatesim`, run `bist` |
| Synthesized cells | at most 102,000 | 61,598 | sign-off `size` |
| Mutants caught | 85% of 30, 70% of 20 in control | **76.7%**, 75% | sign-off `mutants` |
| Lines and branches covered | at least 90% | 99.5% and 99.0% | sign-off `coverage` |
| No unknown control output after reset | none | none in 159 samples (RTL of the latest commit) | `make reset-sim` |
| Scan shift through every chain | pass | 8 chains pass | `make scan-shift` |
| DRC, LVS, routing, grid | clean | clean | sign-off `drc`, `lvs`, `routing`, `grid` |

Misses are in bold and stand in `signoff/pending` with their causes.

## State

Closed: the specification and interface documents, the plan review table,
the reference model, the full RTL at four lanes with all ten macros behind
wrappers, the self-checking testbench with its eleven runs (99.5% of lines
covered), constraints for the `func`, `mbist` and `shift` modes, the layout
flow from synthesis to GDS with scan insertion and eight chains, timing in
every mode and corner, DRC, LVS, the floorplan check, the project's own
target checks, and CI through placement with equivalence and early
sign-off.

Open, each in `signoff/pending` with its figure and cause: static IR drop,
the mutant score, the share of flops behind clock gates, quarter-load power,
and the RTL freeze, which waits for the RTL changes that these call for.
The last commit gives `m_axis_tlast` and `m_axis_tuser` a reset, which the
four-state reset simulation called for; its layout has not yet been rebuilt
or signed off, so the sign-off figures above are those of `b60afe6`.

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
