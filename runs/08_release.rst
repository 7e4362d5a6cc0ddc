.. ----------------------------------------------------------------------------
.. 08_release.rst
.. Release 1.0: make signoff and the release bars
.. ----------------------------------------------------------------------------

====================================
Run 08: release 1.0
====================================

``make signoff THREADS=6`` was run in a fresh clone of commit ``0667f36``
with an empty build folder. It synthesized the RTL, took the layout to GDS,
wrote and checked the hand-off views, ran the whole sign-off with
``--record`` and then the project's own target checks and their bad cases,
in 74 minutes, and ended with exit code 0. ``signoff run
signoff/lka.toml --release -j 6`` then ran on the same build, and ``make
mutant-equivalence`` beside it. This run is the release run of release 1.0.
Since run 07 the limits gained the frozen outline, the IR analysis gained
the specified SRAM power, the bump straps were centred where the bump plan
puts them, and the hand-off views were rewritten. The RTL is unchanged since
commit ``62a003b``.

Verdict
=======

Both sign-off runs passed with nothing pending, as the following lines
show.

.. code-block:: text

   make signoff, whole sign-off run with --record:
   PASS  goals        2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 72 of the die's 357 windows; --seed draws others
         note: 105832 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, levels, faults, record

   signoff run signoff/lka.toml --release -j 6 (64 minutes):
   PASS  record       16 of 16 items passed
   SIGNOFF PASS lka: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures are given in the following table, against run 07.

==============================  =====================================  =====================================
Figure                          Run 07                                 Run 08
==============================  =====================================  =====================================
Setup slack, worst              +0.038 ns (``func``, SS)               +0.025 ns (``func``, SS)
Hold slack, worst               +0.008 ns (``func``, FF)               +0.007 ns (``func``, FF)
Clock skew, mean latency (SS)   60 ps, 360 ps (``clk_core``)           57 ps, 353 ps (``clk_core``)
Static IR drop                  1.80% VDD, 1.70% VSS                   1.89% VDD, 1.89% VSS
Power, workload (SS)            32.6 mW, macros 20.5 mW                37.0 mW, macros 24.9 mW
Synthesized cells               57,694                                 57,694
Standard cells, final           69,137                                 69,671
Cell area, macros aside         11,317 um2                             11,365 um2
Die area                        33,785.5 um2                           33,785.5 um2
Router DRC markers              0                                      0
Deck DRC                        0 on 72 of 357 windows                 0 on 72 of 357 windows
Mutants caught                  86.7% of 30, 80% of 20 in control      86.7% of 30, 80% of 20 in control
Lines and branches covered      99.57% and 99.12%                      99.57% and 99.12%
Idle and quarter cell power     8.15% and 39.13% of full load          9.15% and 39.47% of full load
==============================  =====================================  =====================================

Frozen outline
==============

The limits now bound the die area at 33,786 um2, the frozen die of 209.250 x
161.460 um. The ``goals`` check read ``die_area_um2 33786 (at most 33786)``,
the die of 33,785.5 um2 rounded.

SRAM power in the IR analysis
=============================

The requirements fix the SRAM power for IR analysis at one access per cycle,
scaled by enable rate: 3 mW for each 256x64 and the 64x28, 5 mW for the
256x128 and 2 mW for the FIFO. ``make macro-rates`` counts every macro
port's enabled clock edges in the workload run on the RTL, from the end of
reset to the 768th block record, the same window as the power activity at
load (12,341 core cycles). The rates are given in the following table.

==================================  ======================  ==========  ==================
Instance                            Kind                    Accesses    Per core cycle
==================================  ======================  ==========  ==================
``u_input.u_block_fifo``            ``fakeregfile_128x64``  12,288      0.9957 (2 ports)
``u_intra.u_above_row``             ``fakeram_256x64``      1,344       0.1089
``u_predictor.u_trajectory``        ``fakeram_256x64``      878         0.0711
``u_predictor.u_window``            ``fakeram_256x64``      606         0.0491
``u_fitter.u_history0``             ``fakeram_256x64``      62          0.0050
``u_fitter.u_history1`` to ``3``    ``fakeram_256x64``      0           0
``u_intra.u_above_mode``            ``fakeram7_64x28``      416         0.0337
``u_fitter.u_sums``                 ``fakeram_256x128``     93          0.0075
==================================  ======================  ==========  ==================

``power.macro_mw`` in ``signoff/lka.toml`` gives each kind the specified
power times the highest rate of its instances: 1.992 mW for the FIFO, 0.327
mW for every 256x64, 0.102 mW for the 64x28 and 0.038 mW for the 256x128,
4.42 mW over the ten macros. Sign-off adds these to the power that the
macros' Liberty states (20.48 mW), so each access is counted twice. That was
kept as a conservative choice. The script fails when a kind's figure lies
below its rate, as on ``tests/cases/macro_rates_bad.toml`` (a 256x64 figure
from the window memory, the FIFO's write port alone).

The drop before and after is given in the following table. Each row is a
whole ``power`` and ``ir`` run on a full layout.

==================================================================  ================  ================
Layout and SRAM power                                               VDD drop          VSS drop
==================================================================  ================  ================
run 07: Liberty SRAM power, 32.6 mW in all                          1.80% (11.3 mV)   1.70% (10.7 mV)
run 07's layout, specified SRAM power added, 37.0 mW                1.95% (12.3 mV)   1.80% (11.3 mV)
straps centred on the bump plan, specified SRAM power (run 08)      1.89% (11.9 mV)   1.89% (11.9 mV)
==================================================================  ================  ================

The worst spot stays at the 64x28 above-mode macro at the west edge
(``u_intra.u_above_mode``, at 8.4, 55.1 um), whose supply enters through the
straps that cross its M4 pins. The drop
stays under 2.4% on both rails, so the grid needed no change for the SRAM
power. A read of the abstract found that the M8 and M9 strap pairs lay
1.0 um west and south of the positions that the bump plan gives, because
pdngen places a strap by its centre line, and the sign-off feed points sat
on the straps' edges. Commit ``1ee0cac`` centres them as planned, which
moved the VDD drop down by 0.06 points and the VSS drop up by 0.10.

Power corner
============

``report.json`` of this run names the corner of the ``power`` check as SS
(``37.03 mW on the run test=workload, mode func, corner SS``), as the
limits set it. Run 07's record labelled its 32.6 mW as TT. That label is
corrected, and so is the one in the integration notes.

Sign-off's cell power is the total less the macros, 37.03 - 24.90 = 12.13
mW at SS. ``make power-ratio`` gives 15.42 mW of full-load cell power at SS.
The two count the same cells at the same corner, clocks and parasitics, and
differ in their activity window. Sign-off's ``power`` check averages over
the whole workload run, 17,033 ns, which ends with the drain and two frames
held at the output after the throughput is measured. The own check's window
ends at the 768th block record, 12,341 ns after reset, so it averages the
engine at full load alone. The own script now also shows the whole run,
12.28 mW, within 1.2% of sign-off's figure. The idle and quarter runs
are windowed in the same way (idle to the end of its run, quarter to its
last block record at load), so the full-load reference is the right one and
the ratios stand: idle 9.15% and quarter 39.47%.

Surviving mutants
=================

The four survivors of the main draw were each written as a patch and taken
up again (run 03, "Survivors of the release draw"). Mutant 19 (the last
scan-out gate's enable at 0) is proved equal to the RTL by ``make
mutant-equivalence``, which also requires the caught mutant 29 to end with a
difference found. The proofs of mutants 6 and 26 ended without an answer
after 900 s, although both change no output by the reasoning given there.
Mutant 25 changes only when records leave after a fabric reset, by one
fabric cycle, which the specification leaves free, so no check of the
specification can catch it and no proof can hold. The three stay listed
weaknesses. The sign-off score is unchanged: 26 of 30 and 16 of 20.

DRC beyond the first draw
=========================

The ``drc`` check judges 72 of the die's 357 windows of about 10 um, drawn
at random. ``make drc-draws`` ran it with seeds 1 to 4 on the GDS of commit
``3fe195e``, whose DEF is byte-equal to this run's, and each draw passed
with no marker. ``scripts/drc_windows.py`` maps the windows that each draw
covered from the clips the check writes, placing each clip by the extent of
its V2 to M9 shapes, so a clip at a macro's edge can land in the
neighbouring window. Together with this run's own draw
they cover 192 of 357 windows, as the map below shows (0 is this
run's draw, 1 to 4 the seeds, ``.`` a window that no draw judged).

.. code-block:: text

    16 .............3.1.11..
    15 ..0...241.4..241.4...
    14 .....3..203..011.40..
    13 11.011001322..4..12..
    12 .0000.12.20..43..41..
    11 0032100100001132011..
    10 00000010302..0.300...
     9 212210.0013..212003..
     8 00.1.34301...220.....
     7 13.4402000...024.02..
     6 3000010312...00..0...
     5 .212.01.13...320..1..
     4 ..110211204..21......
     3 ..000100403..10.2....
     2 ..112.01.2...21......
     1 ...300001.......2....
     0 ...3.1.32....3.1.0...

No marker was found, so nothing needed a fix in the flow. The other
165 windows, among them most of the two east columns and the
channels between the fitter's macros, were judged by no draw. Markers of
rules that stock blocks break too (about 108,000 in each draw, in 14 or 15
rules) are not judged by the check.

Hand-off views
==============

``make views`` wrote and checked every view. The abstract, read back by
``scripts/check_abstract.py``, obstructs 15 layers (LVTN, LVTP, RVTN, RVTP,
SLVTN, SLVTP and M1 to M9) with the same two rectangles each and leaves the
keep-out (179.25 0 209.25 30) free. Its supply pins and obstructions are
these:

.. code-block:: text

   outline 209.25 x 161.46 um, keep-out 179.25 0 209.25 30
   OBS M1     0 0 179.25 161.46 | 179.25 30 209.25 161.46
   OBS M9     0 0 179.25 161.46 | 179.25 30 209.25 161.46
   PIN VDD on M9:
       22.5 17 24.5 33 | 28.75 17 30.75 33 | 22.5 117 24.5 133 | 28.75 117 30.75 133
       72.5 67 74.5 83 | 78.75 67 80.75 83 | 122.5 17 124.5 33 | 128.75 17 130.75 33
       122.5 117 124.5 133 | 128.75 117 130.75 133 | 172.5 67 174.5 83 | 178.75 67 180.75 83
   PIN VSS on M9:
       19.25 67 21.25 83 | 25.5 67 27.5 83 | 69.25 17 71.25 33 | 75.5 17 77.5 33
       69.25 117 71.25 133 | 75.5 117 77.5 133 | 119.25 67 121.25 83 | 125.5 67 127.5 83
       169.25 117 171.25 133 | 175.5 117 177.5 133

The three resolved SDCs read back alone in a session with no helper script
and time the same endpoints as their sources. Their sizes and endpoints are
given in the following table.

============  ======  ==========================================
SDC           Lines   Endpoints timed (all, setup, hold)
============  ======  ==========================================
func          1,636   32,007, 31,989, 31,987
mbist         1,637   32,006, 31,988, 31,986
shift         1,660   32,015, 32,005, 32,003
============  ======  ==========================================

Sign-off's ``rebuilt`` check held the committed abstract and the four
Liberty views in ``views/`` equal to the ones built here.

Own target checks
=================

The project's checks gave the figures in the following table, and each
failed on its bad input.

======================================  ======================================  =======
Check                                   Figure                                  Verdict
======================================  ======================================  =======
SLVT share (``make slvt``)              5.79% of 69,671 cells                   pass
Flops behind clock gates                97.65% of 15,050, 11 root gates         pass
Clock skew and insertion, SS            57 ps core, 27 ps fabric; 353 ps and    measured
                                        217 ps mean
Clock skew and insertion, FF            44 ps core, 13 ps fabric; 181 ps and    measured
                                        112 ps mean
Four-state reset (``make reset-sim``)   0 unknown of 159 samples                pass
SRAM enables at idle                    0 of 6,000 core cycles                  pass
Scan shift, final netlist               8 chains of 575 to 2,068 flops          pass
Cell power, idle and quarter load       9.15% and 39.47% of 15.42 mW            pass
SRAM power for IR (``macro-rates``)     every kind covered, FIFO 0.9957         pass
Abstract (``make check-abstract``)      30 obstructions, keep-out free          pass
Resolved SDCs read back                 3 modes, same endpoints                 pass
Mutant proof (``mutant-equivalence``)   19 proved, 29 a difference found,      pass
                                        8 minutes on 4 threads
======================================  ======================================  =======

Not checked
===========

The macros have typical timing views only, derated by 10% in the
constraints, and their power is the Liberty figure plus the specified SRAM
power, so slack at the macros, power and IR drop are estimates. The DRC
windows named above were judged by no draw. The abstract was not tried in a
chip-level placement and routing, and the Liberty views were not compared
with flat timing of a chip. Mutants 6, 25 and 26 are neither proved nor
caught.
