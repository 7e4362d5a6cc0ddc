.. ----------------------------------------------------------------------------
.. 15_predictor_memories.rst
.. Release bars with the predictor's memories listed open
.. ----------------------------------------------------------------------------

===================================================
Run 15: release bars with the memories' miss listed
===================================================

The requirements hold the predictor's window and trajectory in two 256x64.
Release 1.3 holds the window in a 256x128 and the trajectory in a 256x64,
because each window slot keeps its frame's 15-bit block count (48 bits a
slot, where two 256x64 give 32). The miss now stands in the README and in
``signoff/pending`` under the project's own key ``predictor_memories``. No
sign-off check judges the memories' kinds, so the row must be read and must
not change a verdict. This run checks both on the layout of release 1.3.

Run
===

``make signoff-release SIGNOFF_JOBS=12`` ran in a clone of commit
``4457346`` on the build of run 14 (release 1.3, commit ``a5d7c13``). The
commits since ``a5d7c13`` change documents, the floorplan check and the
pending list, and no input of the layout. The 50 input files that sign-off
hashes in its report are equal to those of run 14's ``make signoff``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 382 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 1698 s
   PASS  gatesim      24 of 24 items passed, 2197 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lka: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS every tool run within half of its time-out at patience 4

The figures equal run 14's: setup slack +0.031 ns, hold slack +0.006 ns,
power 43.6 mW at SS, cell area 11,594 um2. The run took 46 minutes.

A row under the key ``lka:requirements:predictor_memories`` was tried first
with ``--only lock``. It stopped the run with ``SIGNOFF ERROR``, because a
key of the form NAME:CHECK must name one of the configuration's checks. The
row therefore takes a key without a colon.

What was not run
================

``make signoff`` from a clean checkout was not repeated, and the own target
checks were not run again, since none of their inputs changed. The open
cases C4 and C5 of the design review have no test.
