.. ----------------------------------------------------------------------------
.. 11_drc_cover.rst
.. DRC beyond the first draw on the release 1.1 layout
.. ----------------------------------------------------------------------------

======================================
Run 11: DRC over the die, release 1.1
======================================

Sign-off's ``drc`` check runs the flow's KLayout deck on 72 of the die's 357
windows, drawn at random, and ``--seed`` draws others. Run 10 judged 195
windows in five draws and left open why no draw had judged the two east
columns. This run finds which windows the draw picks and why, judges
further draws on the release 1.1 layout, and lists what stays unjudged.

All draws ran on the main build's layout, whose DEF and database are
byte-equal to run 10's (sign-off's input hashes) and whose GDS holds the
same layout (KLayout's layout comparison; the files' bytes differ from the
header's time stamp on). Each draw is ``signoff run signoff/lka.toml --only drc --seed N -j
2`` (``make drc-draws``), two threads a draw. The layout is that of
release 1.1 (``12a9a5e``); the window mapping and the scan are those of
commit ``4f6bc87``, the map's symbols and the pick's table those of
``bd5621f``.

Which window a clip is
======================

The die is cut into 21 x 17 equal windows of 9.96 x 9.50 um. For each drawn
window the check writes a clip that holds every placed cell whose outline
touches the window grown by 0.6 um, and the wires and vias that touch it;
the clip does not say which window it is. ``scripts/drc_windows.py`` (run
10) placed a clip by the median extent of its V2 to M9 shapes. It now
matches each clip against the final GDS: for the window that those shapes
point to and its eight neighbours, it counts the cell outlines and the
shapes on V2, M3, V3 and V4 that touch the grown window, and takes the
window whose counts come within 2% of the clip's and whose shape extents
agree within 0.15 um (M4 is left out, since the check adds the pins of the
macros that have no layout there). Windows of equal content, such as two
inside one macro, are told apart by the extents. On the 360 clips of run
10's five draws the two mappings agree on 359; the old one had put a
window at the keep-out's west edge (column 18, row 0) one column west.

Six windows lie wholly inside the keep-out (columns 19 and 20, rows 0 to 2):
the GDS holds no shape there but the die's outline and the keep-out's
marker, so the deck has nothing to judge in them. A draw that picks one
still writes a clip, with a single cell from just outside the keep-out and
no wiring; such a clip is counted as an empty window, and which of the six
it was is not known (three such clips in the 24 draws). They are shown as
``-`` below and left out of the counts, which are of the 351 windows that
hold shapes.

How the draw picks windows
==========================

The check writes all its clips before the deck starts on the first one.
``make drc-scan`` (``scripts/drc_seed_scan.sh``) starts the check for each
seed, waits for the deck's first job, stops the run there and keeps the
windows of its clips; a stopped run judges nothing and counts as no draw.
183 seeds (1 and 5 to 186) were scanned, one to three at a time beside the
full draws and twelve or thirteen at a time after them, at about three
minutes of one core a seed. Seed 1's scan gave the windows of its full
draw.

The draw is not uniform: it favours windows with content. A uniform draw
of 72 of 357 windows would pick each window in about 37 of 183 seeds; the
windows with 100 logic cells or more were picked by a median of 59, the
windows under macros or with fill only by one or two. The following table gives how many of the 183 seeds
drew a window, by what the window holds (``make drc-pick``,
``scripts/drc_seed_pick.py``; logic cells are those that are not fill,
decap or taps, counted in the final DEF).

=============================================  =======  ================  ======
Window holds                                   Windows  Seeds that drew   Median
=============================================  =======  ================  ======
no logic cell, half or more under a macro      62       0 to 13           2
no logic cell, less of it under a macro        30       0 to 5            1
1 to 99 logic cells                            46       0 to 27           9
100 logic cells or more                        213      1 to 99           59
=============================================  =======  ================  ======

The two east columns hold the predictor's two macros (x from 191.4 um),
the keep-out and fill above and below them, so they are seldom drawn, which
answers run 10's question: the draw passes them over, and the mapping was
right for them. Over the 183 seeds the map of draws per window is the
following (``+`` ten or more, ``.`` none, ``-`` no shape).

.. code-block:: text

    16 .1.1++++11++++++++8..
    15 222++++++++52+++2++..
    14 23+++++++++44+++4++31
    13 23++++++++++3+++1++32
    12 2.++++++++++2+++4++21
    11 7++++++++++++++++++31
    10 .++++++++++++++++++42
     9 2+5++++++++42+++++++1
     8 ++5++++++++11+++2++21
     7 +++++++++++.1+++4++35
     6 ++++++++++715+++2++1.
     5 1++++++++53.2+++4++.1
     4 12+++++++++24+++2++1.
     3 13+++++++++.2+++22142
     2 14+++++++++34+++.4.--
     1 44+++++++++13279111--
     0 265++++++++.2415231--

Full draws
==========

Seeds were chosen greedily from the scan as it then stood, each the one
that drew the most windows not yet judged (``make drc-pick``): batch 1 from
a first scan of 103 seeds, by an earlier form of the scan script with the
older mapping (since discarded),
batch 2 from 48 seeds and batch 3 from 96 of this scan. They ran six or
seven side by side at two threads each, with nothing else on the machine
but the scan.
Every draw passed with no marker (``drc_violations`` 0; between 105,631 and
111,647 markers of the rules that stock blocks break too, which the check
does not judge).

=========================  ===========================  ==========  ==============  ================
Draws                      Seeds                        Wall time   New windows     Union (of 351)
=========================  ===========================  ==========  ==============  ================
run 10's own draw          (none)                       \-          72              72
run 10, ``drc-draws``      1 2 3 4                      64 to 65 m  123             195
this run, batch 1          18 12 27 21 15 25            61 to 64 m  59              254
this run, batch 2          11 40 8 42 10 14             52 to 57 m  18              272
this run, batch 3          95 54 57 58 70 19 29         57 to 59 m  20              292
=========================  ===========================  ==========  ==============  ================

The union of all 24 draws is 292 of the 351 windows, given in the
following map (``make drc-pick``, which maps run 10's draw and those of
``make drc-draws`` together; the symbol is the first draw that judged the
window: 0 is run 10's own draw, 1 to 4 seeds 1 to 4, then 5 to 9 and a to n
seeds 18, 12, 27, 21, 15, 25, 11, 40, 8, 42, 10, 14, 95, 54, 57, 58, 70,
19 and 29 in that order; ``.`` a window that no draw judged, ``-`` a window
with no shape).

.. code-block:: text

    16 .h..e138.5043351111..
    15 7.0f1416141am241.49..
    14 ..101656203a.011g40.k
    13 1.6011101322k64d.125j
    12 ..000512730b.536g41n.
    11 i032100100001136011.i
    10 .800001030277063005..
     9 91221050013c.212003ai
     8 00c18344015ld220f56..
     7 23a4402000b.8004.02nc
     6 1069010317e.a008505..
     5 a22200161l..9320b51..
     4 j3010212704k3217d65..
     3 .h002100401..00529.mj
     2 ..112601028..217...--
     1 ..130000053h7.b52..--
     0 ec.3417329l..3..8h0--

What stays unjudged
===================

59 windows of the 351 were judged by no draw. 17 of them were drawn by
none of the 183 scanned seeds, and are listed below with what they hold
(``make drc-pick``; logic cells, and the share of the window under a
macro); the other 42 were drawn by some scanned seed that was not run in
full.

.. code-block:: text

    column  0, row 16:    0 cells,   0% macro
    column  2, row 16:    0 cells,   0% macro
    column 19, row 16:    0 cells,   0% macro
    column 20, row 16:    0 cells,   0% macro
    column 19, row 15:    1 cells,   1% macro
    column 20, row 15:    0 cells,   1% macro
    column  1, row 12:    7 cells,   0% macro
    column  0, row 10:    3 cells,   0% macro
    column 11, row  7:    0 cells,  78% macro
    column 20, row  6:    0 cells,  89% macro
    column 11, row  5:    0 cells,   0% macro
    column 19, row  5:    0 cells,  79% macro
    column 20, row  4:    0 cells,  62% macro
    column 11, row  3:    0 cells,  78% macro
    column 16, row  2:    0 cells, 100% macro
    column 18, row  2:    0 cells,   0% macro
    column 11, row  0:    0 cells,  69% macro

Each of them holds at most seven logic cells besides fill and taps, or
lies mostly under a macro (the macros are black boxes with no layout, so
such a window holds only the grid's straps and the vias onto the macro's
pins), along the die's north
edge, the west edge, the keep-out and the predictor's and fitter's macros.
The draw favours windows with content, so these come last.

Forty draws were not run: 24 were, at about two CPU hours each. The union
of the 24 draws and all 183 scanned seeds is 334 windows, so 17 stay
unjudged whatever seeds of this range are run. The best 16 further seeds
by the scan (134, 183, 38, 65, 114, 133, 164, 172, 6, 24, 28, 35, 36, 49,
52, 55) would add 26 windows, up to 318, and the 16 after them one window
each, up to 334.

No marker was found in any draw, so nothing needed a fix in the flow. The
check's report of one draw (seed 95, ``build/signoff_drc_95.log``), as the
others read but for the time and the stock markers (13 to 15 rules):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3493 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 107432 markers lie in 14 rules that stock blocks break too, and are not judged

The three items are ``gds/wires`` and ``gds/cells`` (the GDS against the
database) and ``deck`` ("ran 258 rules").

What was not done
=================

The deck judged the 292 windows of the map and no other; the scan's
stopped runs judged nothing. The window of a clip is matched by counts and
extents, not read from the check, so a match is inferred, within the
tolerances given above. Markers of the rules that stock blocks break too
are not judged by the check, and were not looked at here.
