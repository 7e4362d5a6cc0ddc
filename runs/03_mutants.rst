.. ----------------------------------------------------------------------------
.. 03_mutants.rst
.. Mutant runs of the testbench and the tests they brought
.. ----------------------------------------------------------------------------

===================
Run 03: mutants
===================

The sign-off mutant check was run on the bench as first landed
(``signoff run signoff/lka.toml --only mutants``).

First attempt
=============

With no mutant on, the ``workload`` run failed on the RTL as synthesis reads
it, while it passed in simulation of the source:

.. code-block:: text

   MISMATCH got class 1 [ 00000064 00008237 00000000 00000000 ],
   expected frame 100 of stream 0 [ 00000064 00008237 00000a4b 00020002 ]

Each unit was read by synthesis alone and put back into the bench in turn.
Only the predictor failed. Its writes into the walk queue and into the new
frame's slot used variable part-selects (``queue_traj[e][16*p +: 13]`` and
``consume_traj[16*k+13 +: 3]``), which that reading dropped, so every
predicted size and fullness came out zero. Each slot and queue word is now
written by a constant index inside a loop (commit ``5723340``), and the
bench passes on both readings.

Second and third attempts
=========================

The draw of 30 mutants over all modules caught 23 (76.7%, at least 85%
needed), and the 20 in control logic caught 15 (75%, at least 70%). The bench
then gained four checks aimed at the survivors: 29 distinct reports on two
keys across the history wrap, 8 block records leaving on consecutive fabric
cycles after a stall, window reads of unused slots compared in full, and
frames at QP 52 to 63 (commit ``743cb6f``). The score did not move, since no
survivor was caught by them. The survivors are given in the following table.

==  ================================================================  =======================================================
#   Mutant                                                            Why it survives
==  ================================================================  =======================================================
0   a history macro's collar takes BIST accesses inverted             shows only on a failing memory; the models never fail
5   output FIFO room counts one push too many                         the eighth word is refilled before the bench sees a gap
6   ``ev_qp`` driven for every back-end entry, not only reports       the back end reads it only for reports
8   BIST collar clear taken on every idle cycle but the start         shows only on a failing memory
18  scan-out gate's enable pin stuck at 0                             its other input is tied low in the RTL
25  records taken while the core link is down are pushed              lost or dropped in the clear either way so far
26  history head bit 1 inverted                                       the bench's wrap cases did not reach a differing order
==  ================================================================  =======================================================

Mutants 6 and 18 change no output, but the proof that would set them aside
did not finish on this design. The miss stands in signoff/pending.

Survivors of the release draw
=============================

A whole mutant run on the frozen RTL caught 26 of the 30 mutants of the
main draw and 16 of the 20 in control logic. The four survivors of the main
draw, numbered as in that run, were each written as a patch in
``tests/mutants/`` and taken up again. Every mutant was either to be proved
to change no output or to be caught by a check of the specification. The
outcomes are given in the following table.

==  ==============================================  ==============  ==========================================================
#   Mutant                                          Outcome         Reason
==  ==============================================  ==============  ==========================================================
19  ``test_scan_en`` at 0 on the last scan-out AND  proved          its other input is tied low in the RTL
6   ``ev_qp`` loaded for every back-end entry       not proved      read only in updates, which reload it from a report
25  beats dropped only once a record is marked      neither         changes when records leave, never what they hold
26  history head bit 1 inverted at every edge       not proved      inverted an even number of times up to its only read
==  ==============================================  ==============  ==========================================================

Proofs
------

Each proof patches a copy of the RTL in the build folder, builds it with the
project's synthesis script and proves the netlist twice from reset, with
``test_mode`` at 0 and ``test_scan_en`` free: once against the mutated RTL,
so that the result speaks for the RTL, and once against the unmutated RTL.
``make mutant-equivalence`` runs the proof of mutant 19 and then the same
script on mutant 29, which the bench catches, and passes only if that one
ends with a difference found. With ``THREADS=4`` the target took 9 minutes,
and its results were these:

* Mutant 19, against the unmutated RTL: equivalent, in 53 s.
* Mutant 29, against the unmutated RTL: a difference found at
  ``m_axis_tdata[18]``, exit 1, in 327 s.

The equivalence checker's own lines are kept with the tool notes.

The same script on mutants 6, 25 and 26 found no relation between the
registers of the two designs and gave no answer after 832 to 882 s of its
900 s budget (exit 2). Each can be repeated with ``make mutant-equivalence
EQUIVALENT_MUTANTS=26_history_head``, say. In each of them some registers
of the mutant hold other values than the RTL's while nothing reads them,
so no relation between the registers holds in every cycle.

* In mutant 6, ``ev_qp`` and ``entry_qp`` hold the top payload field of
  frame-end and window-read entries where the RTL holds 0, and ``fit_qp``
  takes it from a window read. The fitter reads ``fit_qp`` only in the steps
  of an update, and the predictor starts an update only from the slot step
  of a report, which has just reloaded ``fit_qp`` with the report's own QP.
* In mutant 26, ``pair_head[1]`` is inverted at every clock edge, busy or
  not. ``UP_TAKE_SUMS`` writes it inverted, and its only read, at
  ``UP_NUMER_SCALE``, follows 29 edges later (28 steps and one wait cycle at
  ``UP_WAIT_Y``), so it is inverted 30 times and reads right. The wait is
  always one cycle, because the divider starts from idle at ``UP_START_Y``
  and is done 21 cycles later. Neither a history wrap nor another number of
  entries changes that count. On the fitter alone the checker found a
  difference, from inputs that the predictor never gives (a line evaluation
  during an update takes the divider start). With a wrapper that holds the
  operation fields and keeps evaluations away from updates, it gave no
  answer after 518 s.

Mutants 6 and 26 change no output by the reasoning above, but stay listed
weaknesses, since the checker did not prove them.

Comparison in simulation
------------------------

Each of the twelve bench runs was simulated on the RTL and on mutants 6, 25
and 26, with every transfer on ``m_axis`` logged with its time. All 36
mutant logs equal the RTL's to the picosecond, 40,406 beats for each design.

Mutant 25 was also run in a scenario kept only in a copy of the testbench,
not in the bench: six frames, each sent with ``m_axis_tready`` held low
until the record FIFO is full, then a fabric reset. With the FIFO full and a
record granted, the RTL takes and drops a beat in the first cycle of the
link going down, while the mutant waits one cycle for the record to be
marked. With room in the FIFO the mutant pushes that beat instead, and the
clear that follows one cycle later removes it. In the full case the source
that held the grant, and what waits on it, runs one core cycle late. After
three of the six resets the records that followed left one fabric cycle
later, as the following table shows. Their contents and order were unchanged, and
both runs ended with ``BENCH PASS``.

==============================  ==========  ==========
First beat of record            RTL         Mutant 25
==============================  ==========  ==========
Register read, third reset      4135.925    4137.175
Register read, fourth reset     5532.175    5533.425
Register read, sixth reset      8355.925    8357.175
==============================  ==========  ==========

The times are in ns. The specification gives no latency for records after a
reset, so no check of it can catch this mutant, and since it does change an
output, it cannot be proved either. It stays a listed weakness.

Sign-off
--------

``signoff run signoff/lka.toml --only mutants -j 4`` passed in 641 s with
the same result as before: 26 of 30 in the main draw (86.7%) and 16 of 20
in control logic (80%), with the survivors 6, 19, 25 and 26 and, in control
logic, 90, 92, 97 and 100. The bench did not change, so it was not run again.
