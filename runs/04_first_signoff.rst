.. ----------------------------------------------------------------------------
.. 04_first_signoff.rst
.. First whole sign-off run and the power grid it changed
.. ----------------------------------------------------------------------------

================================
Run 04: first whole sign-off run
================================

The layout of run 02 was taken through the clock tree, routing, fill and
the GDS merge (``make finish``, 2 minutes at 8 threads, no router DRC
marker), and the whole sign-off was run on it (``signoff run
signoff/lka.toml``, 44 minutes at 8 threads) at commit ``743cb6f``.

Verdict
=======

Twenty-five checks passed, among them slack in all three modes at both
corners, electrical, clocks, sdc, constrained, exceptions, crossings,
equivalence, rtl, gate simulation of every bench run on both netlists (the
``bist`` run included), coverage, routing, grid and lvs. Four failed:

.. code-block:: text

   FAIL  ir      drop/VDD: 6.0011 % (at most 2.4), 37.8 mV at u_intra.u_above_mode.u_macro
                 drop/VSS: 7.1117 % (at most 2.4), 44.8 mV at u_intra.u_above_mode.u_macro
   FAIL  drc     rule/M6.W.2: 13 of 'Max. vertical width of M6 : 640nm'
                 rule/M7.W.2: 44 of 'Max. horizontal width of M7 : 640nm'
                 rule/V6.S.1-2-3: 422 of 'Min. spacing between V6 : 45nm'
   FAIL  mutants all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record  runs/signoff.csv has no row for lka

The main figures are given in the following table.

==============================  ============
Figure                          Value
==============================  ============
Setup slack, worst mode/corner  +0.029 ns
Hold slack, worst mode/corner   +0.008 ns
Clock skew                      0.049 ns
Clock latency                   0.333 ns
Port register skew              0.014 ns
Clock slew at registers (TT)    26.9 ps
Power, workload                 34.8 mW
Utilization                     54.7%
Synthesized cells               61,598
Placed cells (with fill, taps)  71,877
Lines and branches covered      99.5% and 99.0%
==============================  ============

Static IR drop
==============

The drop concentrated in the west strip of the core: standard cells at
x < 20 um saw 23 to 24 mV against 6 to 9 mV in the middle and east, and
the three macros of that strip (the above-mode, above-row and block FIFO
macros, 10 mW of the 34.8 mW by their Liberty power) saw up to 45 mV. The
grid had one 1.6 um M8 and M9 pair for each bump row and column, which has
12 ohm over one 50 um pitch, and no M7, M8 or M9 strap west of the first bump
column or south of the first bump row.

Three layouts were tried against the ``ir`` check alone, each rebuilt from
the same netlist:

===========================================================  ==========  ==========
Grid                                                         VDD drop    VSS drop
===========================================================  ==========  ==========
1.6 um pairs, one for each bump row and column (run 04)     6.00%       7.11%
2.0 um pairs every 12.5 um, stacked vias                     4.89%       4.94%
as above, M7 straps and one via layer at a time              5.29%       5.75%
as above, pattern stepped back to the core's west and south  3.46%       3.87%
===========================================================  ==========  ==========

The last grid also keeps each landing shape within the layers' 0.64 um
width and each V6 cut 45 nm apart, the cause of the three DRC rules above.
Its worst point is still the above-mode macro (21.8 mV), whose 2.6 mW of
Liberty power enters through the few M5 straps that cross its M4 supply
pins.
