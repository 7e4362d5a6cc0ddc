.. ----------------------------------------------------------------------------
.. 16_release_1_4.rst
.. Release 1.4: stale slots of aborted or skipped frame numbers
.. ----------------------------------------------------------------------------

==================================
Run 16: release 1.4
==================================

Release 1.4 mends one fault of the predictor, in one new layout from
synthesis. No ECO and no metal change was made, and the flow has no ECO
stage that this release would leave behind. Function otherwise,
throughput, outline, floorplan, flow and constraints are those of release
1.3.

1. Stale slots of aborted or skipped frame numbers
==================================================

A fitted pair must relate one frame's bits to that frame's own cost, and the
trajectory must cover the frames of the 32-frame window and no older ones.
A window slot keeps no frame number. A completed frame end wrote only slot
``f`` mod 32, and an aborted frame end writes no slot, so when a frame
number was aborted or skipped its slot still held the pending frame 32 or
more numbers older. A report for the skipped number passed the age test
(section 7.3) and paired with that frame's x, type and block count, and
every trajectory walk went on counting the frame. Frame numbers that move
back left the slots above the new frame pending in the same way. The
design review listed the case as C4, found by reasoning.

Mend (commit ``107b8e1``): at a completed frame end of a valid stream, the
back end turns the step from the old newest frame number to the new one
into a range of ages behind the new frame. A step forward by 2 to 31 gives
the numbers passed over, a step back by 1 to 32 the numbers above the new
frame, and any other step every slot but the new frame's. The walk, which
reads every slot of the stream already, clears the pending bit of each
slot in that range before it offers slots to the fitter, and writes the word
back. Type, fullness and x stay. ``count_retired`` becomes a count of
frames a cycle (0 to 4), which control adds to ``RETIRED`` with its stop at
65,535. The walk makes the same visits in the same cycles as before.
Specification section 7.2 and the interface document's table of requests
that meet state the rule (``107b8e1``, ``25a0eb8``). The reference model
(``fbdd8aa``) follows it.

Tests, each seen to fail before the mend and to pass after it:

- Bench run ``gaps`` (``fbdd8aa``), joined to ``resize`` and ``fitter`` as
  ``+test=resize,fitter,gaps``, so the bench keeps twelve runs. Its three
  cases start from a reset of the documented width, and each record is also
  compared with the model.

  ==================================  ============================  ============================
  Case and value                      RTL of ``21e395a``            RTL of ``107b8e1``
  ==================================  ============================  ============================
  Aborted frame 40, report for it:
  ``LATE_REPORTS``                    0                             1
  ``RETIRED``                         9                             10
  frame 42, predicted bits            4,999 (paired with frame 8)   47 (default line)
  Skipped frame 40:
  frame 41, fullness and peak         7 and 7                       0 and 0
  slot 8 pending                      yes                           no
  ``RETIRED``                         0                             1
  Frame 20 after frame 40:
  frame 20, fullness and peak         21 and 21                     7 and 7
  ``RETIRED``                         2                             4
  ==================================  ============================  ============================

  On the old RTL the run gave 25 errors. The other eleven runs passed on
  the old RTL with the new model, since none of them skips or aborts a
  frame number while an older frame is unreported.
- Model tests: a forward skip, skips of 32 and more, a move back across the
  wrap at 2^16, an aborted number and a first frame end (31 checks, 18 of
  which fail with the rule taken out of the model).
- Back-end unit bench (``0b5700b``): its reference adds the rule, each
  entry's retired and late counts are compared, and directed streams skip
  numbers, jump forward by 32 and more and across the wrap, move back and
  abort, with window reads of the cleared slots. Its random traffic now
  jumps and moves back as well. On the old predictor it fails (retired 1
  where 2 are due). A forward jump of 32 over a full window retires 32
  frames at one frame end, 31 of them stale and the overwritten one.
- Control unit bench: counts of 1 to 4 a cycle, several in a row, and
  ``RETIRED`` stopping at 65,535 when a count of 4 meets 65,532. On the old
  control it fails (``RETIRED`` read 0 where 4 are due).

2. Layout
=========

The layout was built again from synthesis at commit ``25a0eb8``, with the
floorplan, power grid, flow settings and constraints of release 1.3.
Synthesis gives the predictor 6,260 cells (6,013 in run 14), about 250 of
them for the mend. It also took the unchanged lanes into 26,428 cells
(27,084 in run 14), a netlist that the layout's repair then met with more
SLVT cells: 3,183 of the lanes' cells and 511 of the decision's are SLVT,
against 1,985 and 286 in run 14. The SLVT share rose from 4.39% to 6.58%
(limit 25%), and idle leakage from 0.499 to 0.659 mW, which moves idle cell
power from 9.05% to 9.52% of full load (limit 15%). The worst setup path is
still in the lanes (``gen_lane[3]``, stage 1 to stage 2) and the worst hold
path at FF is into a scan pin of the control's queue. The cells at
floorplan fill 55.8% of the frozen core and 56.6% at placement (ceiling
60%). The abstract's pins on the north and south edges moved with the new
pin placement. The views written from this layout were committed before the
release run (``6762dc1``) and equal the release build's byte for byte.

Figures against release 1.3
===========================

==========================================  ====================  ====================
Figure                                      Run 14 (release 1.3)  Run 16 (release 1.4)
==========================================  ====================  ====================
Setup slack, worst (``func``, SS)           +0.031 ns             +0.046 ns
Hold slack, worst (``func``, FF)            +0.006 ns             +0.008 ns
Static IR drop, VDD and VSS (full load)     2.07%, 2.09%          2.09%, 2.11%
Power, workload (SS, full load)             43.6 mW               44.0 mW
Quarter-load cell power against full load   34.39%                34.35%
Idle cell power against full load           9.05%                 9.52%
Full-load cell power                        15.18 mW              15.51 mW
SLVT share                                  4.39% of 72,735       6.58% of 72,343
Flops behind clock gates                    97.55%, 11 roots      97.56%, 11 roots
Clock insertion, mean at SS, core, fabric   369 ps, 208 ps        369 ps, 202 ps
Clock skew at SS, core, fabric              49 ps, 20 ps          56 ps, 26 ps
Synthesized cells (sign-off)                60,354                60,021
Standard cells, final                       72,735                72,343
Cell area, macros aside                     11,594 um2            11,572 um2
Macro area                                  7,391 um2             7,391 um2
Timed endpoints, all modes (sign-off)       108,246               108,330
Timing exceptions, endpoints they touch     17, 15,665            17, 15,677
Spare cells, share of final cells, reach    1.35%, 24.47 um       1.36%, 24.98 um
Throughput, full load                       16.00 cycles          16.00 cycles
Mutants caught                              86.7%, 80%            86.7%, 80%
Lines and branches covered                  99.57%, 99.03%        99.58%, 99.03%
==========================================  ====================  ====================

The scan chains hold 14,733 flops, 12 more than in run 14, for the stale
range and the wider retire count. The mutant draw and its verdicts are those
of run 14, with line numbers moved in the predictor; the eight survivors are
the same.

Release runs
============

``make signoff THREADS=6 SIGNOFF_JOBS=10`` ran in a clean clone of commit
``25a0eb8`` with an empty build folder, in 60 minutes with the whole flow
from synthesis, and ended with exit code 0: ``SIGNOFF PASS`` with the
predictor's memories in ``signoff/pending``, and every own check passing
and failing on its bad input. The bench run ``test=resize,fitter,gaps``
passed on the RTL, and on the synthesized and final netlists from three
random starts and from all ones.

.. code-block:: text

   make signoff, whole sign-off run with --record (commit 25a0eb8):
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  slack        54 of 54 items passed, 659 s
   PASS  bench        16 of 16 items passed, 761 s
   PASS  constrained  26 of 26 items passed, 1416 s
   PASS  power        4 of 4 items passed, 1526 s
   PASS  ir           2 of 2 items passed, 1941 s
   PASS  drc          3 of 3 items passed, 2037 s
   PASS  gatesim      24 of 24 items passed, 2277 s
   PASS  mutants      2 of 2 items passed, 2290 s
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS: SLVT share 6.58% is within 25%
   PASS: idle and quarter-load cell power within 15% and 40% of full load
   PASS every enable assertion stops the run with its term taken out
   PASS: 24 spare clusters complete, tied and fixed, 1.36% of cells, reach 24.98 um, revision 0x01
   PASS 24 runs from a random power-up state, no check failed

``make signoff-release SIGNOFF_JOBS=10`` then ran on the same build, in 39
minutes. The lock check passed, and the record check found the run's
figures within 2% of the ``runs/signoff.csv`` that the first run wrote.

.. code-block:: text

   make signoff-release SIGNOFF_JOBS=10 (same build):
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        54 of 54 items passed, 342 s
   PASS  drc          3 of 3 items passed, 1754 s
   PASS  ir           2 of 2 items passed, 1913 s
   PASS  gatesim      24 of 24 items passed, 2315 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lka: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS every tool run within half of its time-out at patience 4

``runs/signoff.csv`` holds the figures of the first run's ``--record``. The
longest tool run of ``make signoff`` was the gate-level workload run on the
final netlist (864 s, 18.0% of its time-out at patience 4). The pictures
``lka_final.png`` and ``lka_units.png`` were drawn from this build.

What was not checked
====================

- The top-level run ``gaps`` retires at most two frames at one frame end. A
  frame end that retires 32 frames runs only in the back-end unit bench,
  and ``RETIRED`` meets its stop at 65,535 with counts above one only in
  the control unit bench, whose stand-in back end does not give the
  predictor's own pattern of counts.
- The rise of the SLVT share and idle power comes from synthesis and repair
  of the unchanged lanes. It was read from cell counts by unit and the
  leakage column of ``make power-ratio``; no run was made to hold the lanes'
  netlist to that of release 1.3.
- DRC on this layout was judged by the sign-off runs' draw of 72 of the
  die's 357 windows alone, as in release 1.3.
- The open items of release 1.3 stand otherwise: the predictor's memories,
  review case C5, the assertions off in the first 4 fabric cycles of the
  random power-up runs, the scan enable's hold figures from a probe, and no
  metal fix made with the spare cells.
