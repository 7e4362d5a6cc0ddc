.. ----------------------------------------------------------------------------
.. 14_release_1_3.rst
.. Release 1.3: fit and trajectory at each frame's block count, the lane's
.. power-up check, the timed scan enable and power at full load
.. ----------------------------------------------------------------------------

==================================
Run 14: release 1.3
==================================

Release 1.3 mends two faults of the RTL and two checks that were weaker
than the requirements, in one new layout from synthesis. No ECO and no metal change was made: the layout is built afresh from
the new RTL, and the flow has no ECO stage that this release would leave
behind. Function, throughput, outline and every other target of release
1.2 are kept.

1. Fit and trajectory after a change of frame size
===================================================

A fitted pair must relate one frame's step-scaled bits to that frame's own
mean cost, and a pending frame must be sized at its own block count
(Enkoping-LKA specification, sections 6.1 and 7.4). The design divided a
report's bits by the block count of the stream's newest frame, and sized
every pending slot of a trajectory walk with that same count, so a stream
that changed frame size while reports were outstanding got wrong pairs,
which stayed in the 16-pair history, and a wrong trajectory.

Mend (commits ``bb5b8e2``, ``21e395a``): each window slot now holds its
frame's block count beside x, in a 32-bit slot word (x in bits 15:0, the
count in bits 30:16), so the window memory is a 256x128 macro in place of a
256x64. A frame end writes the count with x, a report divides by its own
slot's count, and every walk hands each pending slot's count to the fitter
with its type and x. The fitter multiplies the clamped yhat by the slot's
count on its way into the second multiply-add pass, so the walk still
offers a slot every other cycle: a frame end with 32 pending slots takes
115 cycles, as before. The per-stream block-count flops are gone. The
reference model (``433be36``) and specification sections 6.1, 6.4 and 7.1
to 7.4 follow the same rule.

Tests, each seen to fail before the mend and to pass after it:

- Model tests: the size-change case and a trajectory over pending frames
  of 32, 4, 15 and 1 blocks with a drain; 14 checks fail on the previous
  model.
- Top-level bench, run ``resize`` (``b432586``), joined to the fitter run
  as ``+test=resize,fitter``: stream 8 sends two 4 x 4 frames at QP 30, a
  1 x 1 frame, the two reports at QP 4 and a third 4 x 4 frame. Besides the
  comparison with the model, the third frame's record must give a cost of
  15,160, a predicted size of 15,152 bits and a fullness and peak of 44
  units, worked out by hand. On the RTL before the mend it gave 242,432
  bits. Stream 9 leaves frames of 32, 4 and 15 blocks pending, ends a 1 x 1
  frame and reports two of them between frame ends of other sizes, with
  every slot read back after each. The existing run ``sizes`` also fails
  on the old RTL against the corrected model, since it reports frame 1 of
  stream 8 after frame 2 of another size.
- Back-end unit bench (``8d209f9``): its own reference now keeps one block
  count a slot. Against the predictor and fitter before the mend it fails
  (frame records of 32,400-block frames with reports outstanding, and the
  random traffic); after it, it passes.

Throughput with the new walk: 8-block frames on one stream with every slot
pending run at 22.00, 16.00 and 13.00 cycles a block at three, four and
five lanes, and the workload at 16.00.

2. The lane's case check at power-up
====================================

The stage-1 mode register of ``lka_lane.sv`` has no reset and is loaded
only when a job enters the stage. Its unique case evaluated in every cycle,
so from a random power-up value with several bits set it reported several
matches before the first job, while the stage was empty and its result
unused. Four-state simulation starts the register at X, which matches no
item, so the bench's runs never showed it.

Mend (``161da55``): the case is a plain case, and an assertion checks that
the mode is one-hot while ``s1_valid`` is high. No other unique or priority
case remains in the RTL. The RTL's 24 other concurrent assertions were read
for data registers without a reset: each is over valid flags, counts,
states or clock enables that the reset sets, and is disabled during its
domain's synchronized reset. The clock-gate and protocol
assertions that fired in the random runs below fired only at the first
edges, on state that the reset had not yet reached.

Tests:

- ``make unit`` runs the lane unit bench at three, four and five lanes
  against the specification's SATDs, and again from random register values
  for eight seeds. From random values it failed at every seed before the
  mend and passes at all eight after.
- ``make random-start`` runs the top-level bench from random register and
  memory values at three, four and five lanes, eight seeds each: both
  resets held low for 12 fabric cycles, then a frame of one block. Any
  violated unique, unique0 or priority case fails a run, from time 0. On
  the lane before the mend all 24 runs fail at its case; after it all 24
  pass. ``make random-start-fails`` adds a unique case on a register that
  no reset sets and sees it fail.

A weakness of this test, listed in the README: from a random power-up
state the synchronized resets are themselves random at the first edges, so
16 of the design's assertions fired there in 15 of 24 runs on state that
the reset had not yet set. The bench therefore holds its assertions off for
the first 4 fabric cycles of the power-up reset (case checks stay on
throughout). An assertion that fails only in those cycles is not seen.

3. The scan enable timed in shift
=================================

The shift mode held ``test_scan_en`` at 1 by case analysis and the
functional modes at 0, so no mode timed the enable's switch between shift
and capture. The flow's constraints cut the test pins from ``clk_fab`` with
a reason that did not hold, and the Liberty views had no arc for the
enable.

Mend (``b7b0313``, ``a00546c``, ``1388f84``, ``a5d7c13``):

- ``constraints/lka_shift.sdc`` gives ``test_scan_en`` the 3.0 ns shift
  budget as an input delay against both clocks' mean arrivals, with
  ``test_mode`` still held at 1. Every scan flop's enable pin has a setup
  check from both references and a hold check against its own clock; the
  paths to ``test_scan_out`` are timed as well.
- ``constraints/lka_flow.sdc`` times the test pins into each domain from a
  reference of that domain at the functional period, so that the flow
  repairs the enable tree into chain 0 too. Only the launch of one domain's
  reference into the other is cut, with the reason that no mode times it at
  the functional periods (``test_mode`` is held in every mode, and
  ``test_scan_en`` switches only in shift, at 10 ns), and the cut to
  ``test_scan_out`` has a reason that now holds (the shift mode times it at
  10 ns).
- Sign-off's ``constrained`` check then failed shift: the cuts of each
  reference from the other clock's flops left 14,753 paths between the
  clocks without a bound. Only the hold check is cut there now. The
  crossing bounds and their hold cuts name the synchronizers' first-stage
  data pins, where the crossings enter, in place of every pin of those
  flops. Sign-off's ``crossings`` check then found the reset pins reaching
  their synchronizers' first stages in shift as well, and the reset's
  crossing entry lists shift with its reason.
- The shift Liberty views (``views/lka_top_shift_SS.lib`` and ``_FF``) have
  setup and hold arcs of ``test_scan_en`` against both clocks.

Figures on this run's layout: sign-off's ``slack`` check passes in shift at
every corner. Its SS setup report gives the enable 3.408 ns of slack at
``test_scan_out[7]``. A query of the enable's own paths with the mode's SDC
on sign-off's database and parasitics (a probe, not part of the project)
gave hold slack at the scan enable pins of +17.1 ps at FF in ``clk_core``
(``gen_lane[3].u_lane.s1_column_start[38]``) and +71.3 ps in ``clk_fab``,
and setup slack of 3.301 ns at SS into ``test_scan_out[0]`` from the fabric
reference.

4. Power and IR drop at full load
=================================

Sign-off's power check, and the IR analysis that takes its power, averaged
the workload run from reset through the drain and the two frames held at
the output, about 80% of full-load cell power. The workload run now prints
the simulation times of its first and last block record at full load
(``FIGURE load_start_ns`` 113.425 and ``load_end_ns`` 12385.925, commit
``2e5b46d``), and the configuration's power window takes them
(``f3d7c55``). The window memory's kind, 256x128, now counts at its
measured enable rate in the SRAM power for IR. The right column of the
table below comes from sign-off's ``power`` and ``ir`` checks alone
(``--only``) on the layout of release 1.2, with the configuration of
``f3d7c55``.

========================================  ==========================  ==========================
Figure                                    Release 1.2 layout          Release 1.2 layout,
                                          (run 13, whole run)         full-load window
========================================  ==========================  ==========================
Power at SS, workload                     36.7 mW                     43.7 mW
Static IR drop, worst rail                1.89%                       2.11%
========================================  ==========================  ==========================

On this run's layout, over the full-load window, the workload draws 43.6
mW at SS, of which 28.7 mW is macro power with the specified SRAM power
added, and the static drop is 2.07% on VDD and 2.09% on VSS, worst at the
above-mode macro in the west strip, against the limit of 2.4%. The grid is
unchanged. ``make macro-rates`` measures the window memory at 0.0491
accesses a cycle, the busiest 256x128 instance, so that kind counts 0.246
mW for IR in place of the fitter sums' 0.038 mW; the check failed on the
old value and passes on the new. ``make power-ratio`` gives 12.01 mW of
cell power over the whole workload run and 15.18 mW over its full-load
window on this layout.

Floorplan
=========

The window memory, now 84 um tall, runs in the east column from 2 um above
the keep-out to 2.3 um below the trajectory memory, which sits flush with
the core's north edge (``e4da83d``). The east column then holds no row from
the bottom edge to the top, so the rows' bounding box no longer spans the
core: the floorplan check measured a core of 188.3 x 159.3 um (aspect 1.182
against 1.30) and failed. It now takes the core as the die less its 1.08 um
margin, 207.1 x 159.3 um (``df9a008``), and checks that the rows reach
that core's west, south and north edges and stay within its east edge
(rows 1.080 to 189.378 um in x on this layout). The bad floorplan fails
with 28 misses, the row item among them. The cells at placement fill 55.9% of the frozen core
(53.8% in release 1.2), against the ceiling of 60%.

Figures against release 1.2
===========================

==========================================  ====================  ====================
Figure                                      Run 13 (release 1.2)  Run 14 (release 1.3)
==========================================  ====================  ====================
Setup slack, worst (``func``, SS)           +0.025 ns             +0.031 ns
Hold slack, worst (``func``, FF)            +0.007 ns             +0.006 ns
Static IR drop, VDD and VSS                 1.89%, 1.89% (whole   2.07%, 2.09% (full
                                            run)                  load)
Power, workload (SS)                        36.7 mW (whole run)   43.6 mW (full load)
Quarter-load cell power against full load   34.44%                34.39%
Idle cell power against full load           9.10%                 9.05%
Full-load cell power                        15.16 mW              15.18 mW
SLVT share                                  5.01% of 71,701       4.39% of 72,735
Flops behind clock gates                    97.61%, 11 roots      97.55%, 11 roots
Clock insertion, mean at SS, core, fabric   382 ps, 215 ps        369 ps, 208 ps
Clock skew at SS, core, fabric              45 ps, 30 ps          49 ps, 20 ps
Synthesized cells                           59,597                60,354
Standard cells, final                       71,701                72,735
Cell area, macros aside                     11,585 um2            11,594 um2
Macro area                                  6,689 um2             7,391 um2
Timed endpoints, all modes (sign-off)       95,370                108,246
Timing exceptions, endpoints they touch     16, 936               17, 15,665
Spare cells, share of final cells, reach    1.37%, 24.44 um       1.35%, 24.47 um
Throughput, full load                       16.00 cycles          16.00 cycles
Mutants caught                              86.7%, 80%            86.7%, 80%
Lines and branches covered                  99.57%, 99.03%        99.57%, 99.03%
==========================================  ====================  ====================

The window memory's wider macro adds 702 um2 of macro area. The chains
hold 14,721 flops, fewer than before by the per-stream block counts that
the window slots now hold. The shift mode now times the scan enable pins and
cuts their hold from the other clock's reference (section 3). The counts of
timed and excepted endpoints are sign-off's, and were not split by mode or
by constraint here. Sign-off's own utilization figure (63.7%) and core
width (188.3 um) come from the rows' extent, as the floorplan check's did
before ``df9a008``.

Release runs
============

``make signoff THREADS=6 SIGNOFF_JOBS=10`` ran first in a clean clone of
commit ``df9a008`` and ended with exit code 0: ``SIGNOFF PASS`` with
nothing pending, and every own check passing and failing on its bad input.
Commit ``a5d7c13`` then changed only a comment in the flow constraints (the
reason of the test pins' cut), and the same command ran again in a clean
clone of it with an empty build folder, in 65 minutes with the whole flow
from synthesis. Its final DEF is byte-equal to the first run's, and its
``runs/signoff.csv`` and the own checks' figures are equal. ``make
signoff-release SIGNOFF_JOBS=10`` then ran on the second build. The lock
check passed.

.. code-block:: text

   make signoff, whole sign-off run with --record (commit a5d7c13):
   PASS  structure    6 of 6 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  crossings    10 of 10 items passed, 494 s
   PASS  slack        54 of 54 items passed, 708 s
   PASS  constrained  26 of 26 items passed, 1519 s
   PASS  power        4 of 4 items passed, 1606 s
   PASS  ir           2 of 2 items passed, 2197 s
   PASS  mutants      2 of 2 items passed, 2432 s
   PASS  gatesim      24 of 24 items passed, 2528 s
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS: idle and quarter-load cell power within 15% and 40% of full load
   PASS: power.macro_mw covers every macro kind at its highest enable rate
   PASS 24 runs from a random power-up state, no check failed
   FAIL 21 of 24 runs from a random power-up state
   random_start_bad: failed on the bad input, as it must

.. code-block:: text

   make signoff-release SIGNOFF_JOBS=10 (same build):
   PASS  drc          3 of 3 items passed, 1912 s
   PASS  mutants      2 of 2 items passed, 2165 s
   PASS  gatesim      24 of 24 items passed, 2242 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lka: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS every tool run within half of its time-out at patience 4

The release run took 47 minutes.

``runs/signoff.csv`` holds the figures of the second run's ``--record``.
The views committed with the layout (``make views-commit``, commit
``afcd406``) equal this build's by sign-off's ``rebuilt`` check. The
longest tool run of ``make signoff`` was the full-frame gate-level run (901
s, 18.8% of its time-out at patience 4).

What was not checked
====================

- The assertions of the design are off in the first 4 fabric cycles of the
  random power-up runs (section 2).
- The scan enable's hold at the enable pins is given by a probe of its own
  paths and by sign-off's pass of the whole mode; sign-off's reports list
  only each mode's worst paths.
- DRC on this layout was judged by the sign-off runs' draw of 72 of the
  die's 357 windows alone. No further draws were made; those of runs 10 to
  13 were on the layouts of releases 1.1 and 1.2.
- No metal fix was made with the spare cells (as in release 1.2).
