.. ----------------------------------------------------------------------------
.. 06_power_closure.rst
.. IR drop, clock gating and quarter-load power closed
.. ----------------------------------------------------------------------------

==========================================
Run 06: IR drop, gating and power closure
==========================================

Run 05 left four targets open: static IR drop, the mutant score, the share
of flops behind clock gates and cell power at quarter load. This run took
each to its cause, changed the grid, the synthesis script, the RTL and the
bench, and checked every step on a full layout (synthesis to GDS in about
3.5 minutes at 6 threads). The last RTL change is commit ``62a003b``.

Static IR drop
==============

On the first layout of this machine (commit ``6f6d074``) the ``ir`` check
read 3.31% on VDD and 3.78% on VSS, worst at the 64x28 above-mode macro.
Its currents, read from the check's current map, left the macro's M4 pins
through 0.12 um M5 straps and two-cut V5 arrays, about 1 mA an array, to
reach M6. The cells beside the macro saw 13.5 mV and the macro 20.9 mV. The
rest of the west strip, 30 to 50 um from the nearest VDD bump, saw 8 to 10
mV through the M8 and M9 pairs every 12.5 um.

The trials are given in the following table, each on a full layout.

===================================================================  ==========  ==========  =====================
Grid                                                                 VDD drop    VSS drop    Router
===================================================================  ==========  ==========  =====================
2 um pairs every 12.5 um, 0.12 um M5 (run 05 grid)                   3.31%       3.78%       clean
pairs every 6.25 um, M5 and M6 straps every 2.7 um over macros       not run     not run     67 faults at the FIFO
pairs every 6.25 um, 0.312 um M5 over the whole core                 not run     not run     69 faults at the FIFO
pairs every 6.25 um, M6 straps every 1.35 um over macros             1.79%       1.70%       64 faults at the FIFO
===================================================================  ==========  ==========  =====================

The last grid was kept (commit ``add834a``). Its pairs repeat every 6.25
um, the least pitch that leaves the 1 um that 2 um straps need, and over
each macro M6 straps every 1.35 um join the core's M5 straps and the M7
straps. The router faults were not caused by the grid: the same netlist on
the run 05 grid left 66 as well.

Router faults at the register file
==================================

The lane clock change below moved the core size, and with it the block
FIFO's pin edge by 17 nm across the M5 tracks. The register file has 210
pins 0.144 um apart, each 24 nm square, with its M4 blockage 0.1 um inside
the edge. Detailed routing then left 64 to 69 spacing faults, nearly all on M4, between
those pins, the macro's supply stripes and its blockage, and neither a
5 um cell-free channel beside the pins nor another router seed or via-in-pin
setting changed the count. The faults depend on where the M5 tracks cross
the pins, as the following table shows.

============================================================  ==========
FIFO pin edge against the M5 tracks                           Faults
============================================================  ==========
track 8 nm inside the pin from the macro's side (run 05)      0
no track over the pin, nearest 9 nm inside the macro          66
track at the pin's centre                                     471
track 8 nm inside the pin from the macro's side (snapped)     0
============================================================  ==========

At the first and last offsets the router enters each pin along M4 from the
east. Elsewhere it sets vias whose M4 landings come within spacing of the
supply stripes. The floorplan now moves each macro by less than one track
pitch to that offset (commit ``add834a``), and every layout since routed
clean.

Clock gating and quarter-load power
===================================

Flops behind clock gates were 92.91%. Synthesis inferred leaf gates only on
register sets of 16 bits or more, which left control's 13-bit drain
registers ungated. At 13 bits (commit ``6f6d074``) it puts in 886 gates
for 10,364 bits. The command FIFO's 296 word flops, on the free fabric
clock, got no gate from synthesis and now have one of their own, opened by
a push (commit ``62a003b``).

At quarter load the compute root gates were open 83% of the time, because
prediction, the lanes and decision shared one enable that stays open for
the 52 cycles a block is in flight. A block spends about 22 of them in the
lanes. The lanes got an enable of their own (commit ``b5c90d6``), and then
prediction and decision (commit ``62a003b``). The effect is given in the
following table (``make power-ratio`` at SS on each final layout).

==============================================  ==========  ==========  ==========
Step                                            Idle        Quarter     Gated
==============================================  ==========  ==========  ==========
run 05 (one compute enable, 16-bit leaf gates)  12.4%       55.1%       92.91%
lanes' own enable, 13-bit leaf gates            10.2%       41.8%       not run
prediction's and decision's enables, command    8.15%       39.13%      97.65%
words gated
==============================================  ==========  ==========  ==========

In the quarter run the root gates now pass 35% of the clock edges to the
lanes, 56% to prediction and 58% to decision, and full-load cell power is
15.42 mW. Quarter load meets its 40% with less than one point to spare.

Each new enable has an assertion in the top that the unit is clocked
whenever it holds or receives work. Each was seen to fail: with
``events_due``, ``mode_valid`` and ``blk_done`` taken out of ``en_intra``
(quarter run), ``apply_open`` out of ``en_decide`` (contexts run), and
``lanes_busy`` out of ``en_lanes`` (quarter run), the simulator stopped on
the assertion and the scoreboard reported wrong or missing records.

Mutants
=======

The bench caught 23 of 30 mutants. The macro models now take
``+memory_stuck`` and ``+memory_upset``, and a twelfth bench run,
``faults``, marches with one stuck and one upset macro and compares every
``BIST_STATUS`` in full. It catches mutants 0 and 8. A frame sent with the
output held must now be taken up to exactly 29 blocks, which catches
mutant 5. The scores before and after, the latter on the RTL of
``62a003b``, are given in the following table.

==============================  ==========  ==========
Draw                            Before      After
==============================  ==========  ==========
30 over all modules             23 (76.7%)  26 (86.7%)
20 in control logic             15 (75%)    16 (80%)
==============================  ==========  ==========

The four survivors of the first draw change no output: 6 (``ev_qp`` for
entries that never read it), 18 (the scan-out AND with its tail tied low),
25 (a beat pushed while the core link is down, which the clear that
follows one cycle later removes) and 26 (the history head bit, which flips
an even number of times between its write and its read).
