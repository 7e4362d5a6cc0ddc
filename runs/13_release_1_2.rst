.. ----------------------------------------------------------------------------
.. 13_release_1_2.rst
.. Release 1.2: spare cells and revision cells
.. ----------------------------------------------------------------------------

==================================
Run 13: release 1.2
==================================

Release 1.1 had no spare cells, and its flow had no stage that changes a
routed layout in metal alone, so a logic fix after tape-out would have
needed new base layers. Release 1.2 puts spare cells and metal-programmable
revision cells into the base layers and keeps the function, throughput,
outline and every target of release 1.1. Specification sections 12.3 and
12.4 give the plan, and the integration notes, section 8, give the names,
places and the steps of a metal fix.

Spare plan against the placed layout
====================================

The plan (``flow/spare_plan.tcl``) sets 24 clusters of 41 cells and their
centres. ``flow/spare_cells.tcl`` places each cluster at the free place
nearest its centre after the tap cells, in four rows with one free site
between cells, and fixes it. The plan and the layout of this run are
compared in the following table.

==========================================  ===========================  ===========================
Item                                        Plan                         Layout of run 13
==========================================  ===========================  ===========================
Clusters                                    24                           24, each 4.8 to 5.1 x 1.08 um
Cells a cluster, ties included              41                           41 in every cluster
Spare cells                                 984                          984, all FIXED
Share of the placed standard cells          about 1.5%, at least 1%      1.53% of 64,264 at placement,
                                                                         1.37% of 71,701 in the final
                                                                         layout (1.21% without ties)
Area                                        109 um2                      109 um2
Cells against the ceiling of 102,000        synthesis and spares         59,597 and 984
Utilization of the frozen core, placement   at most 60%                  53.8% sized, 56.8% final
Reach from a logic cell to a cluster        at most 30 um                24.44 um, largest
Centre's distance from macros, keep-out     at least 3.5 um              every cluster within 0.3 um
                                                                         of its planned centre
Spare cells sized, buffered or removed      none                         none
==========================================  ===========================  ===========================

The clusters' centres were chosen so that every point of the free core
lies within 26 um of one. The largest distance from a logic cell to a
cluster is 24.44 um (``gen_lane[3].u_lane.s2_residual[70]``, to cluster
c01). The spare cells are dont-touch but the flops, and repair, the clock
tree and fill left all 984 with their names, masters, places and ties. The
placement and clock-tree logs warn that the 96 tie-low cells drive more
pins than repair would allow and were left as they are, because their nets
are dont-touch (the warning is quoted in ``tools/README.rst``).

Revision cells
==============

``ID``'s low byte is read from eight pairs of tie cells in the control
unit (commit ``3a28b19``). Synthesis keeps both cells of a pair and the
bit's net (``tools/synth.tcl``); the floorplan marks them dont-touch before
tie repair, and after global placement the open cell of each pair is put
beside the driving one (``flow/revision_place.tcl``). In the final layout
the pairs are 0.35 to 0.70 um apart, bit 0 is driven by its tie-high cell
and bits 1 to 7 by their tie-low cells, which gives revision 0x01 as the
RTL's ``REVISION`` says. The bench reads ``ID`` as 0x4C4B4101 on the RTL
and on both netlists (``gatesim``).

Spare-cell check
================

``make spare-cells`` (``scripts/spare_cells.tcl``) reads the final
database. Its report on this run's layout ends as follows.

.. code-block:: text

    Share of the 71701 standard cells
                                  cells    share
    spare cells with ties           984    1.37%
    spare cells without ties        864    1.21%

    Placement of the planned spare cells, FIRM and LOCKED being fixed
    FIRM            984

    Farthest logic cell: gen_lane[3].u_lane.s2_residual[70]$_DFF_P_ (SDFHx1_ASAP7_75t_R),
    24.44 um from cluster c01

    Revision bits
    bit  u_tie0 output net (loads)             u_tie1 output net (loads)             value  distance um
    0    u_control.gen_revision[0].tie[0] (0)  u_control.gen_revision[0].tie[1] (1)      1         0.38
    1    u_control.gen_revision[1].tie[0] (1)  u_control.gen_revision[1].tie[1] (0)      0         0.35
    ...
    Revision found 0x01, RTL 0x01
    PASS: 24 spare clusters complete, tied and fixed, 1.37% of cells, reach 24.44 um, revision 0x01

Every cluster has its 37 cells and 4 tie cells, and each tie net has its
tie-low cell as the only driver and 82 spare input pins as its only loads
in every cluster. The bad case (``tests/cases/spare_cells_bad.def``: two
partial clusters, a buffered tie net, a spare output in use, a logic cell
142 um from any cluster, a revision bit without its pair) fails with 69
misses.

The placement coloured by unit, with the clusters numbered and the revision
cells starred, is ``runs/lka_units.png`` (``make picture-units``), beside
the routed picture ``runs/lka_final.png``. The data flow runs from the
input unit on the west edge through prediction, the four lanes and
decision in the west half, to the fitter and predictor among the macros in
the east, and out through the output unit at the north edge.

Sign-off checks that the spare cells touch
==========================================

Each check that the spare and revision cells reach was read with its help
page and passed with no entry of its own. ``structure`` reports no constant
output, unread input, undriven net or fighting drivers; an open output has
no net, and the tie nets are driven once. ``equiv`` and ``rtl`` compare the
registers in the cones of the outputs and macro inputs (15,054 and 15,066
of them): the spare flops drive nothing and are not among them, and the
revision bits are compared as the constants that the RTL's tie cells give.
``power`` counts the spare cells' leakage, 6.8 uW at SS, and ``ir`` their
current with it. ``lvs`` traces every pin, spare pins included, and finds
no open or short on 76,803 nets. ``drc`` ran its draw of 72 windows with no
marker, and five more draws judged most of the clusters (below).

Figures against release 1.1
===========================

The figures of this run against run 10 are given in the following table.
Those of release 1.1 were measured again on a build of commit ``9db8bb9``
(release 1.1's sources) made on this machine at four threads, and equal
run 10's. The layout tool gave byte-equal final DEFs of release 1.2 at four
and six threads, so the thread count does not move these figures.

==========================================  ====================  ====================
Figure                                      Run 10 (release 1.1)  Run 13 (release 1.2)
==========================================  ====================  ====================
Setup slack, worst (``func``, SS)           +0.026 ns             +0.025 ns
Hold slack, worst (``func``, FF)            +0.008 ns             +0.007 ns
Static IR drop, VDD and VSS                 1.85%, 1.88%          1.89%, 1.89%
Power, workload (SS)                        36.8 mW               36.7 mW
Quarter-load cell power against full load   34.56%                34.44%
Idle cell power against full load           8.68%                 9.10%
Full-load cell power                        15.21 mW              15.16 mW
SLVT share                                  3.79% of 69,434       5.01% of 71,701
Flops behind clock gates                    97.61%, 11 roots      97.61%, 11 roots
Clock insertion, mean at SS, core, fabric   372 ps, 204 ps        382 ps, 215 ps
Clock skew at SS, core, fabric              44 ps, 17 ps          45 ps, 30 ps
Synthesized cells                           57,943                59,597
Standard cells, final                       69,434                71,701
Cell area, macros aside                     11,349 um2            11,585 um2
Throughput, full load                       16.00 cycles          16.00 cycles
Mutants caught                              86.7%, 80%            86.7%, 80%
Lines and branches covered                  99.57%, 99.03%        99.57%, 99.03%
==========================================  ====================  ====================

The spare cells themselves add 984 cells, 109 um2 and 6.8 uW of leakage.
The rest comes from synthesis: with the revision cells and their
dont-touch nets, synthesis of the same control logic built the lanes with
6% more cells (25,315 to 26,790), though the lanes' RTL did not change. A
probe of synthesis on the release 1.1 script with the new RTL gave 25,693,
and one with the revision nets free of dont-touch 26,017, so the lanes'
count moves with any change elsewhere. The layout's repair of the larger
netlist moved more cells to SLVT, as the following table by unit shows
(final netlists of both releases).

================  ============  ============  ============  ============
Unit              Cells 1.1     Cells 1.2     SLVT 1.1      SLVT 1.2
================  ============  ============  ============  ============
lanes (4)         25,167        26,597        1,665         2,263
decision          4,681         4,743         162           466
fitter            9,871         9,869         116           168
predictor         6,335         6,365         106           159
hold buffers      5,936         6,053         0             0
repair buffers    3,353         3,016         460           326
spare cells       0             984           0             0
other             14,091        14,074        121           213
all               69,434        71,701        2,630         3,595
================  ============  ============  ============  ============

The SLVT share stays within the 3.67% to 5.79% of runs 05 to 10. Idle
power rose by 0.42 points, within the half point allowed. ``make
power-split`` on both layouts puts the idle run's 59 uW of difference in
leakage (+37 uW, of which decision's +20 uW and the lanes' +9 uW), the root
clock tree (+15 uW) and the fabric clock's buffers (+8 uW). The clock
figures are measured, not limited: the fabric clock's skew of 30 ps is
above the 17 to 27 ps of runs 05 to 10, and its sign-off port skew was 18.7
ps. A probe of both final databases at SS, which traced each fabric
flop's clock path and arrival (a script that is not part of the project),
gives the cause in the following table.

=====================================  =============  =============
Fabric flops, arrival at SS            Release 1.1    Release 1.2
=====================================  =============  =============
behind a clock gate, 4 cells deep      437, 202-207   437, 212-224
ungated, 4 buffers deep                74, 203-206    none
ungated, 3 buffers deep                64, 190-193    138, 194-203
=====================================  =============  =============

The branches behind the fabric side's leaf gates, the command FIFO's words
among them, arrive 14 ps later than in release 1.1, and the tree builder no longer gives the 74 ungated flops of
the synchronizers and Gray pointers (BIST request, block release, command
FIFO) the extra buffer level that matched them to the gated branches. Both
are the tree builder's choices on the new placement, with the same
settings.

DRC on the spare clusters
=========================

The ``drc`` check judges 72 of the die's 357 windows of about 10 um, drawn
at random, and its own draw covered 4 clusters whole and 8 in part. The
draws of runs 10 to 12 were made on release 1.1's layout and say nothing of
this one. ``make drc-scan`` read which windows seeds 1 to 28 draw on this
layout (the scan was stopped there), and the five seeds that add most
clusters, 26, 9, 4, 27 and 7, were judged in full on the main build, whose
final DEF is byte-equal to this run's (``make drc-draws DRC_SEEDS="26 9 4
27 7" DRC_PARALLEL=5``, 57 to 60 minutes a draw). Each passed with no
marker (105,271 to 113,074 markers of the stock rules, which the check
does not judge). The map below gives the union of the six draws, 204 of the
351 windows that hold shapes (0 is the sign-off run's draw, 1 to 5 the
seeds in that order).

.. code-block:: text

    16 .....112......1152...
    15 ..0..113333...3..32..
    14 ...1101120...41..30..
    13 .1.0.400544..23..3...
    12 .0200.134101.1...23..
    11 000210010000135.021..
    10 0000002030244040001..
     9 33..501001....31003..
     8 00.212230....210.11..
     7 35532010.....043.03..
     6 20000101440...05.01..
     5 .5211111300..220..2..
     4 ..340555102..324..1..
     3 ..00..00105..2045....
     2 ..21110.41...20....--
     1 ....000042..442....--
     0 .....141.1........0--

20 of the 24 clusters lie in judged windows whole, c02 in part, and c09,
c13 and c19 in none: no scanned seed draws both windows of c09 or c13, or
the window of c19 beside the keep-out. Their cells are the same masters, in
the same rows and spacing, as those of the judged clusters.

Release runs
============

``make signoff THREADS=6 SIGNOFF_JOBS=10`` ran in a clean clone of commit
``9be4246`` with an empty build folder and ended with exit code 0 in 61
minutes, the whole flow from synthesis included. ``make signoff-release
SIGNOFF_JOBS=8`` then ran on the same build in 55 minutes, beside the five
DRC draws above. The lock check passed with the locked bench.

.. code-block:: text

   make signoff, whole sign-off run with --record:
   PASS  structure    6 of 6 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  slack        54 of 54 items passed, 669 s
   PASS  gatesim      24 of 24 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 2401 s
   SIGNOFF PASS lka: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS: 24 spare clusters complete, tied and fixed, 1.37% of cells, reach 24.44 um, revision 0x01
   spare_cells_bad: failed on the bad input, as it must

   make signoff-release SIGNOFF_JOBS=8:
   PASS  drc          3 of 3 items passed, 3139 s
   PASS  mutants      2 of 2 items passed, 3322 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lka: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed and failed on its bad input. The figures of both
runs equal those of the main build's ``make signoff``, on a final DEF that
is byte-equal to this run's. ``runs/signoff.csv`` holds the figures of
this run's ``--record``. The views committed with the release (``make
views-commit``, commit ``77106f2``) equal this run's build by sign-off's
``rebuilt`` check. The longest tool runs of ``make signoff`` were the
slow-corner timing (689 s, 14.4% of its time-out at patience 4) and the
full-frame gate-level run (502 s, 10.5%); in the release run the bounds
from the logs, which count waits in the queue, reached 1,101 s for a DRC
window (22.9%).

What was not checked
====================

No metal fix was made with the spare cells, and the revision was not
changed in metal: the clusters, ties and revision pairs are checked as
placed and routed, not by a change that uses them. The spare flops' clock
pins are tied low, and a fix that uses one must join its clock in metal,
which was not tried. Clusters c09, c13 and c19 lie in windows that no
draw judged, and c02 in part; 147 of the 351 windows that hold shapes were
judged by none of the six draws on this layout.
