.. ----------------------------------------------------------------------------
.. 10_release_1_1.rst
.. Release 1.1: quarter-load power at its cause
.. ----------------------------------------------------------------------------

==================================
Run 10: release 1.1
==================================

Release 1.0 met every target, but cell power at a quarter of full load was
39.47% of full load against the requirements' 40%. Release 1.1 takes that
power down at its cause, in the clock enables, and keeps function,
throughput, the outline and every other target as released. The sign-off
configuration is that of release 1.0.1 (``patience = 4``).

Where the power went
====================

``make power-split`` (``scripts/power_split.tcl``) splits the cell power of
the three activity windows of ``make power-ratio`` at SS by clock domain and
by kind. A domain is what one of the 11 root gates clocks, the registers on
the free clocks, or the root tree above the gates; combinational cells,
which carry no hierarchy in the netlist, are charged to the domain whose
registers they feed. On the release 1.0 layout the quarter-load run gave the
following figures, in uW, with each root gate's share of clock edges
passed.

================  ==========  ==========  ==========  ==========================
Domain            Full load   Quarter     Edges, q    Registers on the root gate
================  ==========  ==========  ==========  ==========================
lanes (4)         10,456      3,325       34.8%       about 670 a lane
prediction        918         431         57.6%       164
decision          1,089       482         59.0%       187
fitter            914         366         26.1%       521
predictor         481         206         26.1%       130
output            392         322         83.6%       286
input             105         52          83.3%       6
free clocks       636         520         100%        353
root tree         357         357         100%        \-
other             72          27          \-          \-
all               15,419      6,086       \-          \-
================  ==========  ==========  ==========  ==========================

By kind, the quarter run's 6,086 uW were 1,869 in clock gates and buffers,
1,700 in flop clock pins, 622 in flop data, 1,529 in logic and 366 in
leakage. Three causes stood out.

- The record FIFO's 280 word flops hung on the output gate, open 83.6% of
  the time because records are expected whenever a block is in the
  pipeline, and took 205 uW of clock pins at quarter load. Synthesis gives
  an array of words no leaf gate.
- Each lane's stage registers (s1 to s4 and the SATD, about 670 flops)
  were clocked on every open cycle of the lane gate. That gate is open 22
  cycles a block, the pipeline's fill and drain included, where a stage
  works 16; at full load blocks overlap and the stages work all the time.
- Run 06's figure for prediction is confirmed: its gate passed 57.6% of
  edges. A probe of the quarter run on the RTL (cycles counted, not
  committed) showed why: of 7,309 open cycles, 2,880 had jobs issuing and
  nothing else in the unit, 15 a block, when only the job counter changes.
  At full load such cycles were 66 of 15,455. Decision's 59.0% is its own
  work (a block's descriptor and records are held from the load to the
  end of its mode table) and was left as it is.

Attempts
========

Each attempt went through the whole flow and ``make power-ratio``. Full-load
power moves by several percent from layout to layout, mostly in the clock
tree and leakage, so each figure names its layout.

==  ===================================================  ========  =====  =========  ===============
#   Change                                               Quarter   Idle   Full (mW)  Layout
==  ===================================================  ========  =====  =========  ===============
0   release 1.0                                          39.47%    9.15%  15.42      run 08
1   a gate for each FIFO word; lane stage registers      35.57%    8.59%  16.17      6 threads
    with enables, gated by synthesis
2   five explicit stage gates a lane in place of         35.48%    8.88%  15.13      8 threads
    synthesis's gates
3   one gate for the FIFO words; prediction's registers  35.22%    9.56%  15.49      6 threads
    but the job counter behind a work gate
4   the job counter on the free clock and no work        34.56%    8.68%  15.21      6 threads
    gate; prediction's busy leaves out jobs issuing
==  ===================================================  ========  =====  =========  ===============

Attempt 1 added about 53 leaf gates to each lane, one for every 12 or 13
bits, as synthesis groups an enable's registers. At full load, where every
stage works, they added 205 uW of clock network a lane, and full load rose
by 4.9%. Attempt 2 gave each stage one gate of its own. Attempt 3 put a
third gate level under prediction's root gate and leaf gates: the tree
builder balanced every other branch to it, the mean insertion delay of
``clk_core`` at SS rose from 353 to 405 ps, the root tree grew from 60 to 95
buffers, and idle power rose by 5%. Attempt 4 removes that level: the job
counter moves to the free clock (7 flops), so the root gate itself closes
while only jobs issue, and the insertion delay is 372 ps. The FIFO's one gate
for all words replaced the gate for each word, because the words' register
name is what the crossing constraints and sign-off's crossing list match.
Attempt 4 is the RTL of release 1.1 (commit ``f12199d``).

After the change
================

On the release 1.1 layout the same split gives the following figures.

================  ==========  ==========  ==========  ==========  ==========
Domain            Full 1.0    Full 1.1    Quarter     Quarter     Edges, q
                                          1.0         1.1         1.1
================  ==========  ==========  ==========  ==========  ==========
lanes (4)         10,456      10,484      3,325       2,879       34.8%
prediction        918         901         431         301         34.9%
decision          1,089       1,067       482         463         59.0%
fitter            914         992         366         394         26.1%
predictor         481         516         206         219         26.1%
output            392         57          322         27          83.6%
input             105         109         52          53          83.3%
free clocks       636         631         520         506         100%
root tree         357         393         357         393         100%
other             72          63          27          23          \-
all               15,419      15,212      6,086       5,258       \-
================  ==========  ==========  ==========  ==========  ==========

By kind, the quarter run now takes 1,695 uW in clock gates and buffers,
1,234 in flop clock pins, 588 in flop data, 1,436 in logic and 305 in
leakage. The lanes' clock pins fell from 822 to 580 uW, the output's from
206 to 9 uW, and prediction's gate now passes 34.9% of edges where it
passed 57.6%.

The job's goals against the figures of ``make power-ratio`` are given in the
following table. The requirements' bar of 40% stays the check's bar.

====================================  ================  ================  ========
Figure                                Release 1.0       Release 1.1       Goal
====================================  ================  ================  ========
Quarter-load cell power               39.47%            34.56%            35%
Idle cell power                       9.15%             8.68%             9.15%
Full-load cell power                  15.42 mW          15.21 mW          15.73 mW
Throughput, full load                 16.00 cycles      16.00 cycles      16.00
Flops behind clock gates              97.65%, 11 roots  97.61%, 11 roots  95%
====================================  ================  ================  ========

Enables and their assertions
============================

Each new enable has an assertion: ``stages_take_jobs`` in the lane (every
stage takes the job that the stage before it holds) and ``write_clocked`` in
the FIFO. Prediction's changed enable is checked by the top's
``intra_clocked_when_busy``. ``make enable-asserts`` applies each patch of
``tests/enables`` to a copy of the RTL, taking one term out of an enable,
and requires the named bench run to stop on a failed assertion while the
RTL as it is passes. The six patches are the lane's stage-2 enable, the
FIFO's word enable, ``intra_busy`` and the announced events in prediction's
enable, ``lanes_busy`` in the lanes' enable and ``apply_open`` in
decision's. Each stopped its run. The check's bad case takes ``blk_done``
out of prediction's enable, which decision's announcement a cycle ahead
covers: no assertion fails, and the check fails as it must. The FIFO's enable
is a single term (a write), so its patch removes it.

Equivalence and mutants
=======================

``make equivalence`` proved the placed netlist of the new layout equal to the
new RTL (``EQUIVALENT``, exit 0). The mutant score on the new RTL, with the
locked bars, is that of release 1.0: 26 of 30 over all modules (86.7%,
mutant 14 replaced as proved) and 16 of 20 in control logic (80%). The
survivors are those of run 08, two of them renumbered by the draw (25 is
now 26, 26 is now 27). Each is taken up in the following table.

======  ===========================================  ==========================================================
Mutant  Change                                       Taken up
======  ===========================================  ==========================================================
6       control's report entry match stuck at 1      no output changes by reasoning (run 03); proof gave no
        (``ev_qp``)                                  answer after 900 s in run 08; listed as a weakness
19      last scan-out gate's enable at 0             proved equal to the RTL by ``make mutant-equivalence``
                                                     on the new RTL, with mutant 29 ending with a difference
26      ``~core_link_up`` stuck at 0 in the output   changes only when records leave after a fabric reset,
        unit's drop                                  which the specification leaves free; listed
27      fitter's pair head, bit 1 inverted           no output changes by reasoning (run 03); proof gave no
                                                     answer after 900 s in run 08; listed
90      divider's ``DIV_ITERATE`` match inverted     ``chunk`` is not cleared at the end of the iteration,
        for ``chunk``                                so the next division resolves from chunk 3 and ends one
                                                     cycle later with the same quotient (chunk 3 takes the
                                                     default branch, which chunk 2 repeats). The
                                                     specification gives the fitter a rate, not a cycle
                                                     count; listed, by reasoning
92      prediction's mode queue written in every     the tail entry gets the same descriptor fields in the
        cycle but the load                           cycle before the load, since the loaded buffer and the
                                                     tail pointer do not change then; listed, by reasoning
97      ``|offered`` inverted in ``rec_pending``     only the output gate's enable changes: with no record
                                                     offered the gate stays open, and an offered record
                                                     keeps it open through the enable's other terms in
                                                     every run. Power only; an assertion that the gate is
                                                     open one cycle after an offer did not fail on it, so
                                                     it was not kept; listed
100     prediction's mode queue written in every     the extra writes go to the tail entry, which is never
        cycle                                        live (at most three of four entries are), and the
                                                     load writes it as before; listed, by reasoning
======  ===========================================  ==========================================================

Mutants 90, 92, 97 and 100 were not written as patches or put to a proof;
their rows give reasoning only. The design and the draw are unchanged.

Checks on the release layout
============================

The project's checks on the layout of this run gave the figures in the
following table, and each failed on its bad input.

======================================  ======================================  =======
Check                                   Figure                                  Verdict
======================================  ======================================  =======
SLVT share (``make slvt``)              3.79% of 69,434 cells                   pass
Flops behind clock gates                97.61% of 15,050, 11 root gates         pass
Clock skew and insertion, SS            44 ps core, 17 ps fabric; 372 ps and    measured
                                        204 ps mean
Clock skew and insertion, FF            25 ps core, 10 ps fabric; 190 ps and    measured
                                        104 ps mean
Four-state reset (``make reset-sim``)   0 unknown of 159 samples                pass
SRAM enables at idle                    0 of 6,000 core cycles                  pass
Scan shift, final netlist               8 chains of 575 to 2,068 flops          pass
Cell power, idle and quarter load       8.68% and 34.56% of 15.21 mW            pass
SRAM power for IR (``macro-rates``)     rates as in release 1.0, FIFO 0.9957    pass
Abstract (``make check-abstract``)      30 obstructions, keep-out free          pass
Wall times (``make run-times``)         longest 909 s, 19% of 80 minutes        pass
Enable assertions                       6 patches, each stops its run           pass
Equivalence (``make equivalence``)      placed netlist equal to the RTL         pass
Mutant proof (``mutant-equivalence``)   19 proved, 29 a difference found        pass
======================================  ======================================  =======

The SRAM enable rates did not move (above row 0.1089, above modes 0.0337,
sums 0.0075, FIFO 0.9957 a cycle), so ``power.macro_mw`` stands. The
abstract and the four Liberty views were rebuilt and committed with ``make
views-commit`` (commit ``12a9a5e``), and sign-off's ``rebuilt`` check held
them equal to this run's build. The resolved SDCs read back alone and time
the same endpoints as their sources (``func`` 32,025 of 32,039 for setup).
The equivalence and mutant proofs ran on the main build, whose DEF is
byte-equal to this run's.

DRC beyond the first draw
=========================

The ``drc`` check judges 72 of the die's 357 windows of about 10 um, drawn
at random. ``make drc-draws`` ran it with seeds 1 to 4 on the layout of
this run (the DEF of the main build, byte-equal to this run's), two jobs a
draw and four draws side by side, in 66 minutes; each draw passed with no
marker. With this run's own draw the union covers 195 of 357 windows, as
the map below shows (``scripts/drc_windows.py``; 0 is this run's draw, 1 to
4 the seeds, ``.`` a window that no draw judged).

.. code-block:: text

    16 .....13...0433.1111..
    15 ..0.141.141..241.4...
    14 ..101...203..011.40..
    13 1..011101322..4..12..
    12 ..000.12.30...3..41..
    11 .03210010000113.011..
    10 ..000010302..0.300...
     9 .12210.0013..212003..
     8 00.1.34401...220.....
     7 23.4402000...004.02..
     6 10..01031....00..0...
     5 .222001.1....320..1..
     4 .3010212.04.321......
     3 ..002100401..00.2....
     2 ..112.0102...21......
     1 ..1300000.3.....2....
     0 ...341.32....3...0...

No marker was found, so nothing needed a fix in the flow. The other 162
windows were judged by no draw. Full cover was not reached: a draw costs
about two CPU hours here, and five draws gave 195 windows, where draws
independent and uniform would have covered about 240. No window of the two
east columns, which hold the predictor's macros and the keep-out, was
covered in five draws here or in five on the release 1.0 layout, so either
the draw passes them over or ``scripts/drc_windows.py``, which places a
clip by the extent of its V2 to M9 shapes, maps their clips to a
neighbouring window; which of the two was not found out. Forty draws were
not run. Markers of rules that stock blocks break too (106,729 in this
run's draw) are not judged by the check.

Release runs
============

``make signoff THREADS=6 SIGNOFF_JOBS=10`` ran in a clean clone of commit
``12a9a5e`` with an empty build folder, after ``make finish views`` in the
same clone, and ended with exit code 0 in 75 minutes; ``make
signoff-release SIGNOFF_JOBS=12`` then ran on the same build. The lock
check passed with the locked bench.

.. code-block:: text

   make signoff, whole sign-off run with --record:
   PASS  rebuilt      5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, levels, faults, record

   make signoff-release SIGNOFF_JOBS=12 (36 minutes):
   PASS  gatesim      24 of 24 items passed, 1977 s
   PASS  mutants      2 of 2 items passed, 1996 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lka: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures against run 08 are given in the following table.

==============================  =====================================  =====================================
Figure                          Run 08 (release 1.0)                   Run 10 (release 1.1)
==============================  =====================================  =====================================
Setup slack, worst              +0.025 ns (``func``, SS)               +0.026 ns (``func``, SS)
Hold slack, worst               +0.007 ns (``func``, FF)               +0.008 ns (``func``, FF)
Static IR drop                  1.89% VDD, 1.89% VSS                   1.85% VDD, 1.88% VSS
Power, workload (SS)            37.0 mW, macros 24.9 mW                36.8 mW, macros 24.9 mW
Synthesized cells               57,694                                 57,943
Standard cells, final           69,671                                 69,434
Cell area, macros aside         11,365 um2                             11,349 um2
Die area                        33,785.5 um2                           33,785.5 um2
Router and deck DRC             0, 0 on 72 windows                     0, 0 on 72 windows
Mutants caught                  86.7% of 30, 80% of 20 in control      86.7% of 30, 80% of 20 in control
Lines and branches covered      99.57% and 99.12%                      99.57% and 99.03%
Throughput, full load           16.00 cycles a block                   16.00 cycles a block
==============================  =====================================  =====================================

``runs/signoff.csv`` holds the figures of this run's ``--record``. The
longest tool runs of ``make signoff`` were the slow-corner timing (909 s,
19% of its time-out at patience 4), the full-frame gate-level run from all
ones (600 s, 12.5%) and the power of the workload (427 s, 8.9%); the
sampler now also sees tools by their working folder, such as the
simulators' C++ builds (up to 214 s) and the proofs. In the release run the
longest were the slow-corner timing (615 s, 12.8%) and the full-frame
gate-level run (528 s, 11.0%). Every own check passed and failed on its bad
input.

What was not checked
====================

The macros have typical timing views only, and their power is the Liberty
figure plus the specified SRAM power, so slack at the macros, power and IR
drop are estimates. The DRC windows named above were judged by no draw. The
abstract was not tried in a chip-level placement and routing, and the
Liberty views were not compared with flat timing of a chip. Mutants 6, 26,
27, 90, 92, 97 and 100 are neither proved nor caught. The probe that
counted prediction's job-only cycles was a temporary copy of the RTL and is
not part of the project.
