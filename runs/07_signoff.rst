.. ----------------------------------------------------------------------------
.. 07_signoff.rst
.. Complete make signoff from a clean checkout, RTL freeze
.. ----------------------------------------------------------------------------

==============================================
Run 07: make signoff from a clean checkout
==============================================

``make signoff THREADS=6`` was run in a fresh clone of commit ``47ec1e5``
with an empty build folder. It synthesized the RTL, took the layout to GDS,
wrote the hand-off views, ran the whole sign-off with ``--record`` and then
the project's own target checks and their bad cases, in 84 minutes, and
ended with exit code 0. The layout is the one of run 06's last row, equal
to the byte in DEF and netlist.

Verdict
=======

The sign-off ended ``SIGNOFF PASS lka: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, with nothing pending. Every own
target check passed and failed on its bad input.

A first complete run, at commit ``7091269`` from its own clean clone, gave
the same sign-off verdict and the same figures, but its scan shift check
stopped at its build: the macro models had come to instantiate the shared
fault module, which the check's source list did not name. Commit
``47ec1e5`` adds it, and this run repeats the whole target.

The main figures are given in the following table.

==============================  =====================================
Figure                          Value
==============================  =====================================
Setup slack, worst              +0.038 ns (``func``, SS)
Hold slack, worst               +0.008 ns (``func``, FF)
Clock skew, latency (SS)        0.060 ns, 0.349 ns
Port register skew              0.015 ns
Static IR drop                  1.80% VDD (11.3 mV), 1.70% VSS
Power, workload (SS)            32.6 mW, of which macros 20.5 mW
Synthesized cells               57,694
Placed cells (fill, taps)       69,137
Utilization                     55.0%
Router DRC markers              0
Deck DRC                        0 on 72 of 357 windows
Mutants caught                  86.7% of 30, 80% of 20 in control
Lines and branches covered      99.57% and 99.12%
==============================  =====================================

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 30 points of power.sources; VSS at the 25 points of power.sources
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 72 of the die's 357 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own target checks
=================

The project's checks gave the figures in the following table.

======================================  ======================================  =======
Check                                   Figure                                  Verdict
======================================  ======================================  =======
SLVT share (``make slvt``)              3.67% of 69,137 cells                   pass
Flops behind clock gates                97.65% of 15,050, 11 root gates         pass
Clock skew and insertion, SS            60 ps core, 26 ps fabric; 360 ps and    measured
                                        211 ps mean
Clock skew and insertion, FF            35 ps core, 15 ps fabric; 184 ps and    measured
                                        109 ps mean
Four-state reset (``make reset-sim``)   0 unknown of 159 samples                pass
SRAM enables at idle                    0 of 6,000 core cycles                  pass
Scan shift, final netlist               8 chains of 575 to 2,068 flops          pass
Cell power, idle and quarter load       8.15% and 39.13% of 15.42 mW            pass
======================================  ======================================  =======

Worst paths
===========

The worst setup path at SS runs through lane 3's Hadamard residual adder,
from ``s1_row_start[13]`` to ``s2_residual[70]``, 0.876 ns of logic in
full adders and majority cells, with 0.038 ns to spare. The worst hold path
at FF runs from the output unit's grant register to decision's
``carry_low[9]``, with 0.008 ns to spare; the flow repairs hold with a
10 ps margin.

RTL freeze
==========

The RTL is frozen at commit ``62a003b``, the last change to ``rtl/``. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The frozen layout has a die of 209.250 x
161.460 um and a core of 207.090 x 159.300 um (1.3:1, 55.0% utilization
after routing), with the 30 x 30 um keep-out at the south-east corner.

Not checked
===========

The deck DRC ran on 72 of the die's 357 windows, drawn by the check, and
107,040 markers of 14 rules that stock blocks break too were not judged.
The macros have typical timing views only, derated by 10% in the
constraints, and their power is the Liberty figure, so slack at the macros
and the IR drop are estimates. Four mutants survive that change no output
(runs/06_power_closure.rst); no proof of that was finished.
