.. ----------------------------------------------------------------------------
.. 09_release_1_0_1.rst
.. Release 1.0.1: sign-off time-outs with margin
.. ----------------------------------------------------------------------------

===================================
Run 09: release 1.0.1
===================================

Release 1.0.1 is the design of release 1.0 with one change to the sign-off
configuration: ``patience = 4`` in ``signoff/lka.toml``, which multiplies
every time-out of the sign-off command by four. The RTL, constraints, flow
and limits are those of release 1.0 (commit ``0667f36``), and the layout is
byte-equal to run 08's.

A clean clone of commit ``7d14027`` on a second machine of the same kind
ended ``SIGNOFF FAIL`` in ``gatesim``: the full-frame run on the final
netlist took 1,135 to 1,191 s from its three random starts, and the start
from all ones passed the 20-minute time-out of a gate-level run. Every other
figure equalled run 08's. On this machine the same runs took 389 to 548 s,
so run 08 passed with a margin that a slower or busier machine does not
have.

``make signoff THREADS=6`` was run in a clean clone of commit ``b144705``
with an empty build folder, and ``make signoff-release`` (``signoff run
signoff/lka.toml --release`` on the same build) after it. Both recorded the
wall time of every tool run (``scripts/run_times.py``).

Verdict
=======

Both runs passed with nothing pending.

.. code-block:: text

   make signoff THREADS=6 (90 minutes, with the own checks):
   PASS  gatesim      24 of 24 items passed, 3805 s
   PASS  mutants      2 of 2 items passed, 4046 s
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, levels, faults, record

   make signoff-release THREADS=6 (69 minutes, beside other runs):
   PASS  gatesim      24 of 24 items passed, 3683 s
   PASS  mutants      2 of 2 items passed, 4092 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lka: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run 08's: setup +0.0245 ns (``func``, SS), hold
+0.0074 ns (``func``, FF), IR drop 1.893%, 37.03 mW at SS, 57,694
synthesized and 69,671 placed cells, mutants 86.7% and 80%, coverage 99.57%
and 99.12%, DRC 0 on 72 windows. ``runs/signoff.csv`` written by this run's
``--record`` is byte-equal to run 08's, so it was not renewed. Every own
check passed and failed on its bad input, the new ``run-times`` check among
them.

Wall times against the time-outs
=================================

The sign-off command states one time-out, in the message of a gate-level
run that ends at it: 20 minutes a run. Its help and logs give no other, so
the other checks are compared with the same 20 minutes as a yardstick.
``scripts/run_times.py`` sampled the process table every 5 s during both
runs and read Verilator's own wall time from each simulation log. A tool
that names neither the run's folder on its command line nor runs inside it
was not seen by the sampler in these runs (the equivalence proof, the
mutants' proofs and the simulators' C++ builds); for those the time from
the tool's command file to the end of its log is given, which is an upper
bound since it also counts the wait for a free job. The sampler now also
matches a process by its working folder. The longest runs of each long
check in ``make signoff`` are given in the following table, at patience 1
(the 20 minutes) and at patience 4 (80 minutes).

==========  ======================================  =======  ===========  ===========
Check       Longest tool run                        Wall s   Share at 1   Share at 4
==========  ======================================  =======  ===========  ===========
gatesim     final netlist, full frame, seed 1       579      48.3%        12.1%
gatesim     synthesized netlist, C++ build (bound)  1,300    108%         27.1%
timing      ``mbist`` at SS                         731      60.9%        15.2%
timing      ``mbist`` at FF (bound)                 1,148    95.7%        23.9%
mutants     mutated netlist, Yosys (bound)          970      80.8%        20.2%
mutants     one bench run                           15       1.2%         0.3%
equiv       proof (bound)                           389      32.4%        8.1%
power       power of the workload                   302      25.2%        6.3%
activity    Verilator build of the power bench      157      13.1%        3.3%
routing     one tile                                121      10.1%        2.5%
drc         one window                              105      8.8%         2.2%
ir          VDD                                     100      8.3%         2.1%
coverage    full-frame run                          11       0.9%         0.2%
bench       full-frame run                          9        0.7%         0.2%
==========  ======================================  =======  ===========  ===========

At patience 1, three runs used more than half of 20 minutes here: the
full-frame gate-level run (48%, and 95 to 99% on the second machine), the
slow-corner timing of ``mbist`` (61%), and, as upper bounds, the gate-level
C++ build and the fast-corner timing. At patience 4 the longest measured run
uses 15% of its time-out and the longest bound 27%, so a machine four times
slower than this one still stays under half, and the second machine's
gate-level runs (1,191 s) use 25%. The own check ``make run-times`` fails
on any run over half of its time-out at the configured patience, and
passed in this run.

In the release run, with the job count at 6 and other layout runs beside
it, the longest measured runs were the full-frame gate-level run (520 s,
10.8% at patience 4), the slow-corner timing (704 s, 14.7%) and the power
of the workload (349 s, 7.3%). ``make signoff-release`` passed its own
report of the same kind.

What was not checked
====================

Time-outs other than the gate-level run's are not stated by the command,
so 20 minutes is a yardstick for them and not a known limit. The second
machine was not used again: its figures are those of the failed run. The
weaknesses of release 1.0 stand unchanged.
