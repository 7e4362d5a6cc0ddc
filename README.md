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

The picture is the routed layout of release 1.4, run 16
(`runs/16_release_1_4.rst`), signal layers M3 to M7 of the final GDS
(`make picture-final`): the ten macros show as striped blocks by their pins
and the straps over them, the south-east keep-out is empty, and the lanes'
dense routing fills the west and middle of the core. The placement of the
same layout, coloured by unit with the spare clusters and revision cells
marked, is `runs/lka_units.png` (`make picture-units`).

## Tests after release 1.4

The commits after release 1.4 add tests and change no file that the layout
or the sign-off command reads (RTL, bench, model, constraints, flow,
sign-off configuration), so the layout and the figures of release 1.4 (run
16) stand for them. No sign-off run was made after run 16.

- Reads of unlisted addresses. Interface section 4 gives zero for a read
  of an unlisted address. The bench `tests/ports/registers_tb.sv`, which
  `make unit` runs on the RTL of the design description, drives `lka_top`
  with configuration packets and checks each read record at `m_axis`, in
  four states, against the register table's reset values and the values it
  writes, without the model. Of its 23 unlisted reads, the first is the
  first read after reset, 20 follow a read of a listed register whose
  value is not zero, and two follow unlisted reads. The control unit bench
  reads `ID` before each of its four unlisted addresses.
- Fault runs. `make fault-runs` applies each one-line fault of the RTL in
  `tests/faults/` to a copy and requires every bench run that the fault's
  header names to fail on it and to pass on the RTL as it is.
  `tests/faults/` holds the unlisted read that keeps the value of the read
  before: the ports bench fails on it with 23 errors and the control unit
  bench with 4. `make fault-runs-fails` sees the check fail on a bad case
  that names a run the fault does not reach. CI runs both.
- The top-level bench's run `errors` reads its unlisted addresses after a
  read that returns zero, so it does not tell zero from the value of the
  read before, and passes with that fault. The bench is a file of the
  sign-off's lock (`signoff lock`) and is not changed; the ports bench and
  the control unit bench show the fault, and the sign-off command runs
  neither.

## Release 1.4

Release 1.4 is commit `25a0eb8`. Run 16 signs it off: `make signoff` from a
clean checkout of that commit ended `SIGNOFF PASS` with every own check
passing and failing on its bad input, and `signoff run signoff/lka.toml
--release` on the same build ended `SIGNOFF PASS` too, with the predictor's
memories listed in `signoff/pending`. The layout is new from synthesis,
with the floorplan, flow and constraints of release 1.3. No ECO or metal
change was made, and the flow has no ECO stage or script that this release
leaves behind. It mends one fault of the RTL:

- Stale slots of aborted or skipped frame numbers. A window slot keeps no
  frame number, and an aborted or skipped frame number writes no slot, so
  its slot kept the pending frame 32 numbers older. A report for the
  skipped number paired with that frame's x, type and block count (a frame
  was then predicted at 4,999 bits instead of the default line's 47), and
  every trajectory walk went on counting the old frame. A completed frame
  end now clears the pending bit of each other slot whose frame is 32 or
  more frames back and counts the frame in `RETIRED` (specification
  section 7.2, commit `107b8e1`). The bench's new run `gaps`, the model's
  tests and the back-end and control unit benches test it; each failed on
  the old design. This was case C4 of the design review.

The figures against release 1.3 are given in the following table, each from
its release run.

| Figure | Release 1.3 (run 14) | Release 1.4 (run 16) |
|---|---|---|
| Setup slack, worst (`func`, SS) | +0.031 ns | +0.046 ns |
| Hold slack, worst (`func`, FF) | +0.006 ns | +0.008 ns |
| Static IR drop, VDD and VSS, full-load window | 2.07%, 2.09% | 2.09%, 2.11% |
| Power at SS, workload, full-load window | 43.6 mW | 44.0 mW |
| Quarter-load cell power against full load | 34.39% | 34.35% |
| Idle cell power against full load | 9.05% | 9.52% |
| Full-load cell power | 15.18 mW | 15.51 mW |
| SLVT share | 4.39% | 6.58% |
| Flops behind clock gates | 97.55%, 11 root gates | 97.56%, 11 root gates |
| Synthesized cells | 60,354 | 60,021 |
| Standard cells, final | 72,735, 984 of them spare | 72,343, 984 of them spare |
| Cell area, macros aside | 11,594 um2 | 11,572 um2 |
| Throughput, full load | 16.00 cycles | 16.00 cycles |

The mend itself adds about 250 cells to the predictor. The other changes
come from synthesis, which took the unchanged lanes into a netlist with 2%
fewer cells, and from the layout's repair of it, which moved 1,200 more of
the lanes' cells and 225 more of the decision's to SLVT. Their leakage
(0.499 to 0.659 mW at idle) raises idle cell power from 9.05% to 9.52% of
full load, within the 15% limit (`make power-ratio`).

What stays open or unchecked in release 1.4:

- The predictor's memories and review case C5, as listed under release 1.3.
- The top-level run `gaps` retires at most two frames at one frame end. A
  frame end that retires 32 (31 stale and the overwritten one) runs only in
  the back-end unit bench, and `RETIRED` meets its stop at 65,535 with
  counts above one only in the control unit bench, whose stand-in back end
  does not give the predictor's own pattern of counts.
- DRC on this layout is judged by the draw of the sign-off runs alone (72
  of the die's 357 windows), as in release 1.3.
- The other open items of release 1.3 still stand.

## Release 1.3

Release 1.3 is commit `a5d7c13`. Run 14 signs it off: `make signoff` from a
clean checkout of that commit ended `SIGNOFF PASS` with nothing pending and
every own check passing and failing on its bad input, and `signoff run
signoff/lka.toml --release` on the same build ended `SIGNOFF PASS` too. The
layout is new from synthesis; no ECO or metal change was made, and the flow
has no ECO stage that this release leaves behind. It mends two faults of
the RTL and two checks that were weaker than the requirements:

- Fit and trajectory after a change of frame size. A report's bits were
  divided by the block count of the stream's newest frame, and every
  pending frame of a trajectory walk was sized with that count, so a stream
  that changed size with reports outstanding fitted wrong pairs (a 4 x 4
  frame after a 1 x 1 frame was predicted at 242,432 bits instead of
  15,152) and kept them for 16 reports. Each window slot now holds its own
  frame's block count, and the window memory is a 256x128 macro in place of
  a 256x64 (commits `bb5b8e2`, `21e395a`), which departs from the
  requirements (see the open items below). The model, the bench's new run
  `resize` and the back-end unit bench test it; each failed on the old
  design.
- The lane's case check at power-up. A unique case on the stage-1 mode
  register, which no reset sets, reported several matches from a random
  power-up value before the first job. It is a plain case now, with an
  assertion of the one-hot mode while the stage holds a job (`161da55`).
  `make unit` runs the lane bench from random register values and `make
  random-start` the whole bench at three, four and five lanes; both failed
  on the old lane.
- The scan enable. No mode timed `test_scan_en`. The shift mode now gives it
  the 3.0 ns shift budget against both clocks, with setup at every scan
  enable pin and at `test_scan_out` and hold against each flop's own clock;
  the flow times the test pins into both domains, and the shift Liberty
  views have the enable's arcs (`b7b0313`, `a00546c`, `1388f84`,
  `a5d7c13`).
- Power and IR drop at full load. Sign-off's power and IR analysis
  averaged the whole workload run, drain included. They now take the
  full-load window that the workload run prints, from 113.425 to
  12,385.925 ns (`2e5b46d`, `f3d7c55`). On the layout of release 1.2 that
  raised the power from 36.7 to 43.7 mW and the worst drop from 1.89% to
  2.11%; on this layout it is 43.6 mW and 2.09%, against 2.4%.

The window memory, 84 um tall, fills the east column between the keep-out
and the trajectory memory, which now sits at the north edge, so no row
reaches the core's east edge. The floorplan check therefore measures the
core as the die less its margin, not as the rows' extent (`df9a008`).

The figures against release 1.2 are given in the following table, each from
its release run.

| Figure | Release 1.2 (run 13) | Release 1.3 (run 14) |
|---|---|---|
| Setup slack, worst (`func`, SS) | +0.025 ns | +0.031 ns |
| Hold slack, worst (`func`, FF) | +0.007 ns | +0.006 ns |
| Static IR drop, VDD and VSS | 1.89% worst, whole run | 2.07%, 2.09%, full-load window |
| Power at SS, workload | 36.7 mW, whole run | 43.6 mW, full-load window |
| Quarter-load cell power against full load | 34.44% | 34.39% |
| Idle cell power against full load | 9.10% | 9.05% |
| Full-load cell power | 15.16 mW | 15.18 mW |
| SLVT share | 5.01% | 4.39% |
| Flops behind clock gates | 97.61%, 11 root gates | 97.55%, 11 root gates |
| Synthesized cells | 59,597 | 60,354 |
| Standard cells, final | 71,701, 984 of them spare | 72,735, 984 of them spare |
| Throughput, full load | 16.00 cycles | 16.00 cycles |

What stays open or unchecked in release 1.3:

- The predictor does not meet the requirements' memories. They hold the
  window and trajectory in two 256x64; release 1.3 holds the window in a
  256x128 (`fakeram_256x128`, BIST mask bit 8) and the trajectory in a
  256x64. Each of the 1,024 slots keeps its frame's 15-bit block count,
  which leaves 48 bits a slot, and two 256x64 give 32. The ten macros are
  six 256x64, two 256x128, the 64x28 and the register file.
- Two cases found in the review of that change (`doc/design_review.rst`,
  C4 and C5) stand in the plan from before it and are open, found by
  reasoning and not run. A skipped or aborted frame number leaves its slot
  to the frame 32 numbers older. If that frame has had no report, a report
  for the skipped number pairs with it, and its size stays in the
  trajectory for another 32 frames. The base fullness drops the remainder
  of each report's bits below 1,024, so it drifts down by up to one unit a
  frame against a buffer that the drain holds level.
- The random power-up runs hold the design's assertions off for the first
  4 fabric cycles of reset, because the synchronized resets are themselves
  random at the first edges and 16 assertions fired there on state that no
  reset had yet set. Case checks stay on from time 0. An assertion that
  fails only in those cycles is not seen.
- The scan enable's hold at the enable pins is judged by sign-off's pass of
  the whole shift mode; its own paths' figures (+17.1 ps at FF) come from a
  query that is not part of the project (run 14).
- DRC on this layout is judged by the draw of the sign-off runs alone (72
  of the die's 357 windows). The further draws of runs 10 to 13 were made
  on the layouts of releases 1.1 and 1.2 and were not repeated.
- The open items of release 1.2 below still stand, except its DRC cover.

## Release 1.2

Release 1.2 is commit `9be4246`. Run 13 signs it off: `make signoff` from a
clean checkout of that commit ended `SIGNOFF PASS` with nothing pending and
every own check passing and failing on its bad input, and `signoff run
signoff/lka.toml --release` on the same build ended `SIGNOFF PASS` too. It
is release 1.1 with spare cells and metal-programmable revision cells in
the base layers, so that a logic fix after tape-out can be a metal
revision. Function, throughput and the outline are those of release 1.1.

- 24 clusters of 41 spare cells (984 in all, 1.53% of the placed standard
  cells) hold inverters, NAND2, NOR2, AOI and OAI gates, XOR2 and XNOR2,
  AND2, OR2, AO21 and OA21, hold and drive buffers, three scan flops and a
  tie-high cell each, with every input tied to its row's tie-low cell and
  every output open. They are fixed before global placement and kept
  through repair, the clock tree and fill. Every logic cell is within
  24.4 um of a cluster (target 30 um). Specification sections 12.3 and 12.4
  give the plan, and `doc/integration.rst` section 8 the names, places and
  the steps of a metal fix.
- The low byte of `ID`, the revision, comes from eight tie-cell pairs, one
  cell of each pair driving the bit and the other beside it with its output
  open. `ID` still reads 0x4C4B4101. This is the only RTL change (commit
  `3a28b19`).
- `make spare-cells` checks the clusters, their ties and open outputs, their
  reach and the revision byte on the final layout, and fails on a bad case.

The figures against release 1.1 are given in the following table, each from
its release run.

| Figure | Release 1.1 (run 10) | Release 1.2 (run 13) |
|---|---|---|
| Setup slack, worst (`func`, SS) | +0.026 ns | +0.025 ns |
| Hold slack, worst (`func`, FF) | +0.008 ns | +0.007 ns |
| Static IR drop, VDD and VSS | 1.85%, 1.88% | 1.89% worst |
| Quarter-load cell power against full load | 34.56% | 34.44% |
| Idle cell power against full load | 8.68% | 9.10% |
| Full-load cell power | 15.21 mW | 15.16 mW |
| SLVT share | 3.79% | 5.01% |
| Flops behind clock gates | 97.61%, 11 root gates | 97.61%, 11 root gates |
| Synthesized cells | 57,943 | 59,597 |
| Standard cells, final | 69,434 | 71,701, 984 of them spare |
| Throughput, full load | 16.00 cycles | 16.00 cycles |

The spare cells draw 6.8 uW of leakage at SS. The other changes come from
synthesis, which took the changed control unit into a netlist with 6% more
cells in the lanes, and from the layout's repair of it. Idle power rose by
0.42 points, within the half point allowed, through leakage of the cells
that repair moved to SLVT (decision and lanes) and the root clock tree; the
SLVT share stays within the 3.67% to 5.79% of runs 05 to 10. Run 13 gives
the split by domain and by unit.

What stays open or unchecked in release 1.2:

- No metal fix has been made with the spare cells, and the revision has not
  been changed in metal. The clusters, their ties and the revision pairs are
  checked as placed and routed, not by a change that uses them.
- The spare flops are on no scan chain, and a fix that uses one leaves its
  bit without scan test unless the fix also stitches it into a chain.
- DRC on this layout: the sign-off run's draw and five more seeds picked
  for the spare clusters judged 204 of the 351 windows that hold shapes,
  with no marker. 20 of the 24 clusters lie in judged windows whole; c02
  lies in one in part, and c09, c13 and c19 in none. The forty draws of runs
  10 to 12 were made on the layout of release 1.1 and were not repeated.
- The open items of release 1.1 below still stand, except the DRC cover,
  which was measured on the layout of release 1.1.

## Release 1.1

Release 1.1 is commit `12a9a5e`. Run 10 signs it off: `make signoff` from a
clean checkout of that commit ended `SIGNOFF PASS` with nothing pending and
every own check passing and failing on its bad input, and `signoff run
signoff/lka.toml --release` on the same build ended `SIGNOFF PASS` too. It is
release 1.0 with the clock enables changed so that clock edges follow the
work at part load (commit `f12199d`), and the sign-off configuration of
release 1.0.1. A split of cell power by clock domain and kind
(`make power-split`) found the cause: the record FIFO's words on the output
unit's gate, the lanes' stage registers clocked through the pipeline's fill
and drain, and prediction's gate open while only jobs issued. The record
FIFO's words now have a gate opened by a write, each lane a gate for each
of its five stages, and prediction's job counter the free clock. The
figures against release 1.0 are given in the following table (`make
power-ratio` at SS, each on its release layout).

| Figure | Release 1.0 (run 08) | Release 1.1 (run 10) |
|---|---|---|
| Quarter-load cell power against full load | 39.47% | 34.56% |
| Idle cell power against full load | 9.15% | 8.68% |
| Full-load cell power | 15.42 mW | 15.21 mW |
| Prediction's root gate, edges passed at quarter load | 57.6% | 34.9% |
| Flops behind clock gates | 97.65%, 11 root gates | 97.61%, 11 root gates |
| Mean clock insertion, `clk_core` at SS | 353 ps | 372 ps |

The outline, function and throughput are those of release 1.0. The
record of the attempts, the power split before and after, and the DRC map
are in `runs/10_release_1_1.rst`.

What stays open or unchecked in release 1.1:

- The SRAM macros have typical timing views and Liberty power only. Slack at
  the macros, power and IR drop are estimates, although the IR analysis adds
  the specified SRAM power at the measured enable rates.
- DRC over the die (runs 11 and 12, `runs/12_drc_forty.rst`): the
  sign-off DRC deck judges 72 of the die's 357 windows a draw. Forty draws
  on the release layout (the sign-off run's and the 39 seeds of
  `make drc-draws`) judged 324 of the 351 windows that hold shapes, all
  without a marker; six windows inside the keep-out hold no shape. 27
  windows were judged by no draw: the draw favours windows with content,
  22 of them hold no logic cell (fill, or under a macro only straps and
  vias onto its pins), four hold one to seven logic cells, and five were
  drawn by none of 303 scanned seeds. Window (8, 16) on the north edge
  holds 174 logic cells and is unjudged: two of the 303 seeds draw it, and
  the pick, which counts windows alike, took neither. Markers of the rules
  that stock blocks break too are not judged.
- The enable check (`make enable-asserts`) has required, since commit
  `8d70e81`, that each taken-out term fails the assertion that its patch
  names; run 10 ran the earlier form, which took any failed assertion.
- Mutants of both draws that survive: 6 and 27 change no output by
  reasoning, but their proofs gave no answer; 26 changes only when records
  leave after a fabric reset, which the specification leaves free; 90, 92
  and 100 change no output by reasoning, and 97 changes only the output
  gate's enable (power). None of these seven is caught or proved. Mutant 19
  is proved (`make mutant-equivalence`).
- The unit benches were brought to the new clock ports after the release
  commit (`6015b79`); the release run does not run them, and CI does.

## Release 1.0.1

Release 1.0.1 is commit `b144705`: the design of release 1.0 with `patience
= 4` in `signoff/lka.toml`, which multiplies every time-out of the sign-off
command by four. On a second machine the gate-level full-frame runs had used
up to 99% of their 20-minute time-out. Run 09 signs it off: `make signoff`
from a clean checkout ended `SIGNOFF PASS` with every figure of run 08, and
`signoff run signoff/lka.toml --release` on the same build ended `SIGNOFF
PASS` with the record check passing. `make run-times` lists every tool run's
wall time against its time-out and fails on any over half of it. The wall
times are in `runs/09_release_1_0_1.rst`.

## Release 1.0

Release 1.0 is commit `0667f36`. Run 08 signs it off: `make signoff` from a
clean checkout of that commit ended `SIGNOFF PASS` with nothing pending, and
`signoff run signoff/lka.toml --release` on the same build ended
`SIGNOFF PASS` too. Every own target check passed and failed on its bad
input. Its RTL is commit `62a003b`.

The hand-off views are built by `make views` into `build/views`: the GDS,
the netlist, the SPEF, one resolved SDC for each mode (`func`, `mbist`,
`shift`), the abstract LEF and Liberty views of `func` and `shift` at SS and
FF. The abstract and the Liberty views are also committed in `views/` (`make
views-commit`), and sign-off's `rebuilt` check holds them equal to the
build. `doc/integration.rst` describes the views, the outline and keep-out,
power, clocks, resets, the memory BIST and scan.

What stays open or unchecked in release 1.0:

- The SRAM macros have typical timing views and Liberty power only. Slack at
  the macros, power and IR drop are estimates, although the IR analysis adds
  the specified SRAM power at the measured enable rates.
- The sign-off DRC deck judged 72 of the die's 357 windows in run 08. With
  four more random draws on the same layout (`make drc-draws`), 192 windows
  were judged, all without a marker, and the other 165 by no draw. Markers
  of the 14 or 15 rules that stock blocks break too are not judged.
- Mutants 6 and 26 change no output by reasoning, but their proofs gave no
  answer. Mutant 25 changes only when records leave after a fabric reset,
  which the specification leaves free, so no test of the specification can
  catch it and no proof can hold. Mutant 19 is proved.
- Quarter-load cell power meets its 40% with less than one point to spare.

## Targets and results

The table gives each target of the specification against the figure of run
16, from a clean checkout of commit `25a0eb8` (release 1.4).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Throughput, full load | at most 16.0 core cycles a block | 16.00 | sign-off `bench`, run `workload` |
| Setup and hold in `func`, `mbist` and `shift`, SS, TT and FF, 5% OCV | met | +0.046 ns setup, +0.008 ns hold | sign-off `slack` |
| SLVT share of cells | at most 25% | 6.58% | `make slvt` |
| Static IR drop per rail at full-load power, specified SRAM power | at most 2.4% | 2.09% VDD, 2.11% VSS | sign-off `ir` |
| Cell power at idle against full load | at most 15% | 9.52% | `make power-ratio` |
| Cell power at quarter load against full load | at most 40% | 34.35% | `make power-ratio` |
| Flops behind clock gates, one root gate per unit | at least 95%, one each | 97.56%, one each | `make clock-gating` |
| No SRAM enabled in any cycle of the idle run | none | none in 6,000 cycles | `make idle-sram` |
| SRAM power for IR covers the measured enable rates | every kind | every kind | `make macro-rates` |
| SRAM macros placed | 10 | 10 | `make check-floorplan`, sign-off `macros` |
| Predictor window and trajectory memories | two 256x64 | one 256x64 and one 256x128, **missed**, because each slot keeps its frame's block count | none; `predictor_memories` in `signoff/pending` |
| BIST passes on every macro, final netlist | pass | pass, runs `bist` and `faults` | sign-off `gatesim` |
| Synthesized cells | at most 102,000 | 60,021 | sign-off `size` |
| Die area of the frozen outline | at most 33,786 um2 | 33,785.5 um2 | sign-off `goals` |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 80% | sign-off `mutants` |
| Lines and branches covered | at least 90% | 99.58% and 99.03% | sign-off `coverage` |
| No unknown control output after reset | none | none in 159 samples | `make reset-sim` |
| Scan shift through every chain | pass | 8 chains pass | `make scan-shift` |
| Abstract keeps the keep-out free, supplies on M9 | pass | pass | `make check-abstract` |
| DRC, LVS, routing, grid | clean | clean | sign-off `drc`, `lvs`, `routing`, `grid` |
| Spare cells, share of placed standard cells | about 1.5%, at least 1% | 1.52% at placement, 1.36% of the final cells | `make spare-cells` |
| Distance from a logic cell to a spare cluster | at most 30 um | 24.98 um | `make spare-cells` |
| Revision in `ID`, from the revision cells | 0x01 | 0x01 | `make spare-cells`, sign-off `gatesim` |

Power at SS in the full-load window of the workload is 44.0 mW, of which
28.7 mW is macro power with the specified SRAM power added
(`doc/integration.rst`, section 3).

## State

Closed: the specification and interface documents, the plan review table (R1
to R12, S1 to S9) and the review of the per-slot block count (C1 to C7, of
which C1 and C5 stay open), the reference model, the full RTL at four lanes
with all ten macros behind wrappers, the self-checking testbench with its
twelve runs (the twelfth runs the tests `resize`, `fitter` and `gaps` in
turn) and its random power-up runs, constraints for the `func`, `mbist` and
`shift` modes with the scan enable timed in shift, the layout flow from
synthesis to GDS with scan insertion and eight chains, the hand-off views,
timing in every mode and corner, static IR drop at the specified SRAM power,
DRC, LVS, the floorplan check, the project's own target checks, CI through
placement with equivalence and early sign-off, the spare clusters and
revision cells, static IR drop and power over the workload's full-load
window, releases 1.0, 1.0.1, 1.1, 1.2, 1.3 and 1.4, and the bench of
register reads at the ports with the fault runs that follow release 1.4.
The RTL of release 1.4 is commit `107b8e1`. The floorplan holds the frozen die of 209.250 x 161.460
um and core of 207.090 x 159.300 um (since commit `072218a`; before it the
die followed the cell area). The figures of this README come from run 16
(commit `25a0eb8`) unless a release names its own run, and the test
counts of the section after release 1.4 from `make unit` and `make
fault-runs` on commit `bf9fba5`; the DRC cover of
forty draws comes from run 12 (seeds and scripts of commit `e2e6986`), on
the layout of release 1.1.

Open: the predictor's memories miss the requirements, and review case C5
has no mend or test; both are described among the open items of release 1.3
above, and the miss stands in `signoff/pending` as `predictor_memories`. No
sign-off check judges the memories' kinds, so the miss does not change a
verdict: with the row listed, the release bars end `SIGNOFF PASS` on the
build of release 1.4 (run 16), as they did on run 14's build (run 15,
commit `4457346`). The items listed as open or unchecked under release 1.4
stand, and with them those of the earlier releases that it names.

Weak points besides those listed under the release, none of which fails a
check:

- The top-level bench's run `errors` passes with an unlisted read that
  keeps the value of the read before (see the section after release 1.4);
  the ports bench and the control unit bench, which sign-off does not run,
  show that fault.
- `lka_lane.sv` and `lka_fitter.sv` repeat similar blocks that could be
  shared, which would need a new verification pass after the freeze.
- Five small hand-written `.def` and `.spef` files in `tests/cases` are the
  bad inputs of the floorplan, clock-tree, power and spare-cell checks.
- `make spare-cells` does not judge a cluster's place against its planned
  centre or its cells' rows, finds tie cells by master name, and counts any
  input pin on a revision bit's net as a load without following the net to
  the register read logic. It reads the revision from the RTL's
  `REVISION` line in its present form. `make picture-units` groups buffers
  by name prefix, so a buffer of an unseen name is drawn as "other", and
  the stars of revision bits 1 to 7 overlap.
- The DRC map (`scripts/drc_windows.py`) infers each clip's window from
  counts and extents of its shapes within tolerances set for this die; it
  is not told the window by the check. `scripts/drc_seed_pick.py` reads the
  DEF and the macros' LEFs itself. In run 12 the 23 draws of runs 10 and 11
  were not judged again: their verdicts are those runs', their windows come
  from a scan on run 12's build.

## Building and checking

The project needs the installed `signoff` command, OpenROAD-flow-scripts
at `$FLOW_HOME` with its ASAP7 platform, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also
says which tool runs each step. `build/` holds every result and is never
committed.

| Command | What it does |
|---|---|
| `make unit` | unit benches of every unit, the bench of register reads at the ports of `lka_top`, the model's own tests, and the lane bench again from random register values for eight seeds |
| `make fault-runs fault-runs-fails` | each one-line RTL fault in `tests/faults/` failing the bench runs that it names, which pass on the RTL as it is, and the check failing on a bad case in `tests/cases/` |
| `signoff run signoff/lka.toml --only lock,design,bench,mutants,coverage` | the bench on the RTL, the mutant score and coverage |
| `make synth` | synthesis, with cells counted by unit |
| `make place` | floorplan, power grid, scan, placement and placed views |
| `make report-place` | placed timing at SS in `func` and congestion |
| `make equivalence` | placed netlist against the RTL |
| `make early` | sign-off constraints and taps on the placed layout |
| `make check-floorplan check-floorplan-fails` | floorplan and scan targets, and the check failing on a bad input |
| `make finish` | clock tree, routing and the final DEF and GDS |
| `make views` | hand-off views: GDS, netlist, SPEF, an SDC per mode, abstract LEF, Liberty per mode at SS and FF |
| `make views-commit` | the abstract and Liberty views copied into `views/` for the chip |
| `make picture-final` | picture of the routed layout from the final GDS |
| `make picture-units` | placement of the final layout coloured by unit, spare clusters and revision cells marked |
| `make slvt` | SLVT share of the standard cells in the final netlist |
| `make clock-gating` | flops behind clock gates and the root gate of each unit, on the final database |
| `make clock-tree` | insertion delay and skew of each clock at SS and FF, and utilization, on the final layout |
| `make reset-sim` | four-state simulation in which no control output may be unknown after reset |
| `make idle-sram` | SRAM enables over 6,000 idle core cycles, on the RTL |
| `make scan-shift` | a pattern shifted through all eight chains of the final netlist |
| `make power-ratio` | idle and quarter-load cell power against full load, at SS on the final layout |
| `make power-split` | the same runs' cell power by clock domain and kind, and each root gate's share of edges (a report) |
| `make enable-asserts` | each clock enable's assertion stopping the bench with a term of the enable taken out |
| `make macro-rates` | SRAM enable rates in the workload against the SRAM power of the IR analysis |
| `make spare-cells` | spare clusters by kind and share, their ties and open outputs, their reach, and the revision byte, on the final layout |
| `make check-abstract` | keep-out, supply pins and signal pins of the abstract LEF |
| `make run-times` | wall time of every tool run of the last `make signoff` against its time-out |
| `make targets targets-fails` | all thirteen checks above but the report and the pictures, and each failing on its bad input in `tests/cases/` |
| `make random-start random-start-fails` | the bench from random register and memory values at three, four and five lanes for eight seeds each, a frame of one block after both resets held 12 fabric cycles, with no case check allowed to fail and no assertion from the fifth fabric cycle of reset on, and the check failing on a bad case check in `tests/cases/` |
| `make mutant-equivalence` | proof of surviving mutant 19 against the RTL, and a caught mutant ending with a difference |
| `signoff run signoff/lka.toml` | the whole sign-off |
| `make signoff` | every result from the sources, the whole sign-off with `--record`, and all own checks (`SIGNOFF_JOBS` sets the sign-off's jobs) |
| `make signoff-release` | the release bars on the same build, with the wall times of its tool runs |
| `make drc-draws` | the sign-off DRC deck on the 39 further window draws of runs 10 to 12, picked on the layout of release 1.1, and a map of the windows they judged (`DRC_JUDGED_BEFORE` leaves out seeds judged by an earlier build; run 13 set `DRC_SEEDS="26 9 4 27 7"` for the spare clusters of release 1.2) |
| `make drc-scan` | which windows each of 303 seeds of the DRC draw picks, from the clips written before the deck starts (the runs are stopped there) |
| `make drc-pick` | the union of the judged draws and the seeds that would add most to it within forty draws, with the windows left unjudged |
| `bash .ci/run` | the landing checks |

A stage is redone only when the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | RTL, one module a file |
| `sim/` | simulation models of the macros and of the four kit cells in the RTL, and their file list for the benches at the ports of `lka_top` |
| `model/` | reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches, the bench at the ports, model tests, the reset, idle, scan, activity and SRAM access benches, mutant and fault patches, and the bad cases of the checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout settings and hooks |
| `scripts/` | floorplan check and the checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `views/` | abstract LEF and Liberty views for the chip, generated by `make views-commit` |
| `tools/` | tool include, synthesis script, equivalence job, tool versions |
