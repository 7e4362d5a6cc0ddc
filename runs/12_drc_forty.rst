.. ----------------------------------------------------------------------------
.. 12_drc_forty.rst
.. DRC over the die in 40 draws on the release 1.1 layout
.. ----------------------------------------------------------------------------

==========================================
Run 12: DRC in forty draws, release 1.1
==========================================

Sign-off's ``drc`` check runs the flow's KLayout deck on 72 of the die's 357
windows, drawn at random, and ``--seed`` draws others. Run 11 judged 292 of
the 351 windows that hold shapes in 24 draws (run 10's own draw and 23
seeds) and found that the draw favours windows with content. This run
brings the draws to forty: it scans more seeds, picks the 16 that add most,
judges them in full, and lists the windows that stay unjudged. The 16
seeds are now in ``DRC_SEEDS`` (commit ``e2e6986``), so that a build from
the sources judges all forty draws.

Layout
======

This run's draws ran on a build made again from the sources (commit
``7f5d482``; the later commits of this run change only the DRC targets and
scripts) on a replaced machine, with an empty build folder, at the same
six threads as run 10 (``make finish views THREADS=6``; the whole flow took
4 minutes). The layout is that of release 1.1: the abstract and the four
Liberty views that ``make views`` wrote from its final database and
parasitics are byte-equal to those committed with release 1.1
(``views/``, commit ``12a9a5e``), and the check's report of the sign-off
run's draw (below) gives the same count of stock markers as run 10's,
106,729. The scan and the pick were made on an earlier build of the same
sources at commits ``3eaa40c`` and ``09fe134``, whose netlist, final DEF
and final database were byte-equal to those of run 10's clean checkout of
release 1.1; that build, its scan and seven draws of the picked seeds
that it had judged were lost when the machine was replaced, and none of
them is counted below.

Scan of further seeds
=====================

``make drc-scan`` (``scripts/drc_seed_scan.sh``, run 11) starts the check
for each seed, stops it once every clip is written and before the deck
judges any, and maps the clips to windows. On the earlier build, seeds 187
to 306 were scanned, twelve at a time (40 minutes), so that the scan held
303 seeds (1 and 5 to 306). Every one of the 303 scans held 72 clips (read
from the maps). Together with the 24 judged draws, the 303 seeds draw 346
of the 351 windows; of the 17 windows that none of the first 183 seeds
drew, 12 are drawn by one or more of the new seeds.

The draw's bias is that of run 11: over 303 seeds, a uniform draw would
pick each window about 61 times; the windows with 100 logic cells or more
were picked by a median of 99 seeds, those with 1 to 99 cells by 17, those
with no logic cell by 2 to 4.

Pick of the 16 seeds
====================

``make drc-pick`` now asks for as many seeds as forty draws leave (40 less
the sign-off run's draw and the 23 seeds then in ``DRC_SEEDS``: 16). After
the greedy pick it swaps one or two picked seeds for unpicked ones while
that covers more, and tries single swaps from 100 random starts of a fixed generator
seed. On run 11's 183 seeds this covers 27 unjudged windows where the
greedy pick covered 26; on the 303 seeds it picked

    200 306 134 38 106 158 164 173 196 302 226 234 24 37 253 6

which by the scan would add 32 windows, to 324 of 351.

Full draws
==========

The sign-off run's own draw (``signoff run signoff/lka.toml --only drc -j 2
--out build/signoff_drc_main``, no seed) and the 16 picked seeds (``make
drc-draws THREADS=6 DRC_PARALLEL=6 DRC_JUDGED_BEFORE="..."`` with the 23
seeds of runs 10 and 11) ran in full on this build, two threads a draw and
at most seven draws side by side, in 152 minutes. Every draw passed with
no marker (``drc_violations`` 0; 105,321 to 110,091 markers of the 13 or
14 rules that stock blocks break too, which the check does not judge). The
sign-off run's draw found 106,729 of those, as in run 10, and its windows
are those of run 10's draw.

The 23 draws of runs 10 and 11 passed there on this layout; their folders
were lost with the earlier build, so they were not run again. Their
windows were taken from a scan of their seeds on this build (``make
drc-scan DRC_SCAN_SEEDS="..." DRC_SCAN_JOBS=1``, 82 minutes), which
``make drc-pick`` now reads for the seeds of ``DRC_JUDGED_BEFORE``. The
scans held 72 clips each, and this run's own draw with the 23 scans gives,
symbol for symbol, the map of the 292 windows in run 11's record.
``scripts/drc_windows.py`` fails on a scan file that names no window
(tried with a header-only file: ``FAIL: no window in ...``, exit 1).

The check's report of the last draw to end (seed 6,
``build/signoff_drc_6.log``), as the others read but for the time and the
stock markers:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3079 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 107353 markers lie in 13 rules that stock blocks break too, and are not judged

=========================  ===========================  ===============  ===========  ================
Draws                      Seeds                        Check time       New windows  Union (of 351)
=========================  ===========================  ===============  ===========  ================
sign-off run's draw        (none)                       3,088 s          72           72
runs 10 and 11, by scan    1 to 4 and 19 others         \-               220          292
this run, batch 1          200 306 134 38 106 158       2,907 to 2,972   16           308
this run, batch 2          164 173 196 302 226 234      2,864 to 3,007   12           320
this run, batch 3          24 37 253 6                  2,910 to 3,079   4            324
=========================  ===========================  ===============  ===========  ================

The union of the forty draws is 324 of the 351 windows, as the scan had
predicted. No marker was found in any draw, so nothing needed a fix in
the flow. The map of the judged windows follows (``make drc-pick
DRC_MAIN=build/signoff_drc_main DRC_JUDGED_BEFORE="..."``, file
``build/drc_scan/judged.map``): the symbol is the first draw that judged
the window, 0 the sign-off run's draw, 1 to 9 and a to n the 23 seeds of
runs 10 and 11 in the order of ``DRC_SEEDS``, o to z and A to D this run's
16 seeds in that order; ``.`` a window that no draw judged, ``-`` a window
with no shape (inside the keep-out).

.. code-block:: text

    16 ph.De138.5043351111y.
    15 7.0f1416141am241.49o.
    14 Ct101656203ap011g40vk
    13 1.6011101322k64d.125j
    12 ..000512730bs536g41n.
    11 i032100100001136011ti
    10 .800001030277063005uz
     9 91221050013cr212003ai
     8 00c18344015ld220f56ov
     7 23a4402000b.8004B02nc
     6 1069010317e.a008505po
     5 a22200161l..9320b51..
     4 j3010212704k3217d65..
     3 .h002100401zA00529umj
     2 .q112601028qo217ws.--
     1 yx130000053h7.b52xw--
     0 ecr3417329l..3.q8h0--

What stays unjudged
===================

27 windows of the 351 were judged by none of the forty draws. They are
listed below with what they hold, from ``make drc-pick`` on the final DEF
(logic cells are those that are not fill, decap or taps; the share is of
the window under a macro). The column of that listing that counts the
scanned seeds drawing a window reads 0 for each, because this build's
scan holds only the 23 judged seeds; the counts below are those of the
303-seed scan on the earlier build.

==================  ===========  ===========  ======================================
Window (col, row)   Logic cells  Under macro  Drawn in the 303-seed scan
==================  ===========  ===========  ======================================
2, 16               0            0%           yes
8, 16               174          0%           yes, by 2 seeds
20, 16              0            0%           yes
1, 15               0            0%           yes
16, 15              0            100%         yes
20, 15              0            1%           none
1, 13               0            0%           yes
16, 13              0            100%         yes
0, 12               0            0%           yes
1, 12               7            0%           yes
20, 12              0            89%          yes
0, 10               3            0%           none
11, 7               0            78%          none
11, 6               0            74%          yes
10, 5               6            0%           yes
11, 5               0            0%           none
19, 5               0            79%          none
20, 5               0            89%          yes
19, 4               0            55%          yes
20, 4               0            62%          yes
0, 3                0            89%          yes
0, 2                0            89%          yes
18, 2               0            0%           yes
13, 1               1            0%           yes
11, 0               0            69%          yes
12, 0               0            79%          yes
14, 0               0            0%           yes
==================  ===========  ===========  ======================================

Why they stay unjudged: the check's draw favours windows with content, and
22 of these hold no logic cell (fill, taps, and under a macro only the
grid's straps and the vias onto the macro's pins, since the macros are
black boxes with no layout); four more hold one to seven logic cells. They
lie along the die's edges, the keep-out and the predictor's and fitter's
macros. Five were drawn by none of 303 seeds, so by the scan no set of its
seeds covers every window. Each of the other 22 was drawn by some scanned
seed, but the pick, which counts every window alike, reached 32 new
windows with its 16 seeds and found no swap of one or two seeds that
covers more. Window (8, 16), on the north edge, holds 174 logic cells and
was drawn by two of the 303 seeds, neither of them picked; it is the one
unjudged window with more than seven logic cells. A pick that weighs
windows by their logic cells could take one of those two seeds in place of
one of the four picked seeds that add one window each; that was not tried.

What was not done
=================

The deck judged the 324 windows of the map and no other; the scans'
stopped runs judged nothing. The 23 draws of runs 10 and 11 were not run
again on this build: their verdicts are those of runs 10 and 11, and only
their windows were read again by scan. The seven draws that the earlier
build had judged in full before it was lost are not counted; their seeds
ran again here. The scan of 303 seeds and the pick were not repeated on
this build, so the seed counts above come from the earlier build and are
not reproduced by a file of this run. The window of a clip is matched by
counts and extents, not read from the check, within the tolerances of
``scripts/drc_windows.py``. Markers of the rules that stock blocks break
too are not judged by the check, and were not looked at here. No draw
beyond forty was run.
