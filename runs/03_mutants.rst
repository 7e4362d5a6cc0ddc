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
