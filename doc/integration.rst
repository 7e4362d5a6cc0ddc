.. ----------------------------------------------------------------------------
.. integration.rst
.. Integration notes for the lka hard block
.. ----------------------------------------------------------------------------

==============================
Enkoping-LKA integration notes
==============================

Enkoping-LKA is delivered as one flat hard block, ``lka_top``, in ASAP7. Its
ports, packets and registers are specified in the Enkoping-LKA interface
document, and its function and plan in the Enkoping-LKA specification. The
figures below are those of the release run of release 1.4, run 16
(``runs/16_release_1_4.rst``), unless another run is named.

1 Views
=======

``make views`` writes every hand-off view of the final layout into
``build/views``, and ``make views-commit`` copies the abstract and the
Liberty views into ``views/``, where sign-off's ``rebuilt`` check holds them
equal to the build on every whole run. The views are given in the following
table, with what checked each of them.

========================  ====================================================  =====================================================
File                      Content                                               Checked by
========================  ====================================================  =====================================================
``6_final.gds``           layout, cells and the block's own power grid merged   sign-off ``drc`` and ``lvs``
``6_final.v``             netlist with scan, clock tree and repair buffers      ``make scan-shift``, ``make slvt``, ``make power-ratio``
``6_final.spef``          extracted parasitics                                  ``make clock-tree``, ``make power-ratio``
``lka_top_func.sdc``      ``func`` constraints, resolved after the clock tree   read back alone, same timed endpoints as the source
``lka_top_mbist.sdc``     ``mbist`` constraints, resolved after the clock tree  read back alone, same timed endpoints as the source
``lka_top_shift.sdc``     ``shift`` constraints, resolved after the clock tree  read back alone, same timed endpoints as the source
``lka_top.lef``           abstract: pins, supplies on M9, obstructions          ``scripts/check_abstract.py`` in ``make views``
``lka_top_func_SS.lib``   timing view, ``func``, SS                             sign-off ``rebuilt``, equal to the build only
``lka_top_func_FF.lib``   timing view, ``func``, FF                             sign-off ``rebuilt``, equal to the build only
``lka_top_shift_SS.lib``  timing view, ``shift``, SS                            sign-off ``rebuilt``, equal to the build only
``lka_top_shift_FF.lib``  timing view, ``shift``, FF                            sign-off ``rebuilt``, equal to the build only
========================  ====================================================  =====================================================

Sign-off reads the netlist from the final DEF and extracts its own
parasitics, so its ``equiv``, ``gatesim`` and ``slack`` checks judge the same
layout as these two files but not the files themselves.

The resolved constraints hold every budget as a plain number and source no
file. Port budgets are given against a ``-reference_pin``, the clock pin of
the port register nearest the mean clock arrival at SS and FF
(``u_output.sent_frame[0]`` in release 1.1), as OpenSTA reads them. A session with one
corner loaded picks a neighbouring register of the same bus, a few
picoseconds away.

The Liberty views are written one corner a session, because with both
corners loaded the fast view took the slow clock-to-output delays. They are
written from the mode's constraints without the block's driving cell and
output load, so the chip's own drivers and loads apply. Path exceptions with
``-through`` or ``-to`` are left out of them, which can only make them
tighter. ``mbist`` differs from ``func`` only by a case value inside the
block that steers the SRAM collars, so its port arcs equal ``func``'s and it
has no view of its own. In ``shift`` the views add the arcs of
``test_scan_in`` and ``test_scan_out``, and setup and hold arcs of
``test_scan_en`` against both clocks, which time its switch between shift
and capture. No view has arcs for ``test_mode``, which each mode holds
constant.

The following were not checked: the abstract in a chip-level placement and
routing, the Liberty views against flat timing of a chip, and plain OpenSTA
in ``shift`` on the netlist, where a clock gate whose test enable is held
high passes no clock edge and leaves most registers untimed. The macros have
typical timing views and Liberty power only, so slack at the macros, power
and IR drop are estimates.

2 Outline, pins and keep-out
============================

The die is 209.250 x 161.460 um. Signal pins lie on M4 on the west edge and
on M5 on the north and south edges. The edges are given in the following
table.

======  =====================================================================
Edge    Pins
======  =====================================================================
west    input stream, ``clk_fab``, ``rst_fab_n``
north   output stream
south   ``clk_core``, ``rst_core_n``, ``test_mode``, ``test_scan_en``,
        ``test_scan_in``, ``test_scan_out``
======  =====================================================================

A 30 x 30 um keep-out at the south-east corner (x 179.25 to 209.25 um, y 0 to
30 um) holds the chip's process monitor. The block has no cell, wire, power
strap or bump in it. The abstract obstructs each used layer (the implant
layers and M1 to M9) with two rectangles, the strip west of the keep-out and
the part north of it, and leaves the keep-out free on every layer. The
technology has no overlap layer, so the outline stays the die's rectangle.
The chip places the monitor inside the keep-out with its placement blockage
removed there, or as a fixed instance with a halo that ends at the keep-out's
edges, and routes to it from the east or south over the free corner.

3 Power
=======

The block uses M1 to M7 for signals and M8 and M9 for power. Its bumps lie
on a 50 um grid from (25, 25) um, VDD and VSS alternating, with the site in
the keep-out left out: 6 VDD and 5 VSS bumps. Each bump column has an M9
strap pair and each bump row an M8 pair, VDD centred 1.5 um west or south of
the bump's centre line and VSS 1.5 um east or north, and the pairs repeat
every 6.25 um. The abstract gives VDD and VSS as power and ground pins on the
M9 straps of their own net under each 16 um bump pad. The M9 obstruction
covers those ports, so the supplies are meant to join through the bumps and
not through the chip's router.

Power at SS (0.63 V, 100 C) in the sustained 32-stream workload is 44.0 mW,
of which 28.7 mW is macro power, averaged over the full-load part of the
workload run, from its first to its last block record at load (113.425 to
12,385.925 ns of the run). The macro power is what the macros' Liberty
states plus the specified SRAM power for IR analysis: each kind's specified
power at one access per cycle times the highest enable rate of its
instances, measured by ``make macro-rates`` in the workload at load. The
figures are given in the following table. The access power is thus counted
twice, in Liberty and here, which is conservative.

======================  ======================  ==============  =========  ==========
Macro                   Busiest instance        Rate (/cycle)   Spec (mW)  Added (mW)
======================  ======================  ==============  =========  ==========
``fakeregfile_128x64``  block FIFO, both ports  0.9957          2          1.992
``fakeram_256x64``      above row               0.1089          3          0.327 each
``fakeram7_64x28``      above modes             0.0337          3          0.102
``fakeram_256x128``     predictor window        0.0491          5          0.246
======================  ======================  ==============  =========  ==========

At that power the static drop inside the block, fed at the bump pads, is
2.09% on VDD and 2.11% on VSS, worst at the above-mode macro in the west
strip. The requirements allow 3% per rail at 1.25 times full-load power. At
1.25 times the load the block's own drop scales to about 2.64%, which leaves
about 0.36% of the supply for the chip's package, bumps and grid above the
block.

Cell power, macros aside, is 15.51 mW at SS at full load in the window of
``make power-ratio``, 9.52% of it at idle and 34.35% at a quarter of full
load. The spare cells add 6.8 uW of leakage. The units' root gates and the gates below them are described in the
Enkoping-LKA specification, section 10.

4 Clocks
========

``clk_core`` runs at 1.0 GHz and ``clk_fab`` at 800 MHz. The clock trees'
insertion delays, from the ports to the registers, and their skew are given
in the following table (``make clock-tree``), for balancing against the
chip's tree.

===========  ==============  ==============  ==========  ==========
Clock        SS mean (ps)    FF mean (ps)    Skew, SS    Skew, FF
===========  ==============  ==============  ==========  ==========
clk_core     369             188             56 ps       33 ps
clk_fab      202             105             26 ps       13 ps
===========  ==============  ==============  ==========  ==========

Port budgets count from the mean clock arrival at the port registers, as
the interface document gives them.

5 Resets
========

``rst_core_n`` and ``rst_fab_n`` are asynchronous and active low at the
pins, and each is synchronized inside its own domain. They can be asserted
together or alone, in any order, and each must be held low for at least the
width that the interface document gives in its section 7. While either
domain is in reset, and until the reset handshake between the domains has
completed, ``s_axis_tready`` is low. ``m_axis_tvalid`` is low then too, with
one exception after a core reset alone.

A fabric reset alone drops the blocks and commands still queued towards the
core, lets the blocks already read finish with their block records, and
closes the open frame as aborted once both domains are out of reset. The
fitted lines, the predictor and the registers keep their state.

A core reset alone resets every core register, frame context and line. The
fabric side first completes the output record it has begun, keeping
``m_axis_tvalid`` high until each of its beats is accepted, and then drops
the records not yet begun. The input packet being received is dropped up to
its ``tlast``. If the last frame started has had no frame record, one frame
record marked aborted with zero cost follows once the handshake has
completed. A transfer offered in the first cycle after either reset ends is
accepted once ``s_axis_tready`` rises.

6 Memory BIST
=============

The chip runs the memory BIST through configuration packets on ``s_axis``,
with ``test_mode`` and ``test_scan_en`` low and both clocks running. The
sequence is as follows.

1. Close any open frame, since a BIST start during a frame is rejected.
2. Send a BIST start (command 0x4) with the 10-bit mask of the macros to
   test, bit 0 the block FIFO to bit 9 the predictor trajectory, as the
   interface document gives them in its section 5. The start waits until
   the work in flight has drained, and the parser takes no packet behind it
   until the march ends.
3. Send a register read (command 0x2) of ``BIST_STATUS`` (address 0x02).
   The read record returns once the march has ended. Bit 13 is set when the
   march is done, bit 12 when every selected macro passed, bits 9:0 mark
   each failing macro, and bit 14 a rejected start.

The march destroys the memory contents, so the fitted lines and predictions
are invalid afterwards and start again from the default line. The march
makes ten accesses at each of 256 addresses, so it takes at least 2,560 core
cycles.

7 Scan and test modes
=====================

In shift mode, ``test_mode`` and ``test_scan_en`` are high and both clocks
run at up to 100 MHz. ``test_scan_en`` must reach the block within the 3.0 ns
shift budget of either clock's edge, as ``test_scan_in`` must. The eight chains run between ``test_scan_in[k]`` and
``test_scan_out[k]``: chain 0 on ``clk_fab`` with 575 flops, chains 1 to 7 on
``clk_core`` with 2,022 or 2,023 flops. The 72 spare flops are on no
chain (section 8). Each scan flop passes its data on
inverted, so a chain of an odd number of flops gives its pattern back
inverted. ``test_scan_out[k]`` is low whenever ``test_scan_en`` is low. In
capture, ``test_mode`` stays high, which opens every clock gate, and
``test_scan_en`` is low. The resets are not bypassed in test mode, so they
must be held high during shift. No chain ends on a synchronizer's first
stage. ``make scan-shift`` shifts a pattern through every chain of the final
netlist. No ATPG pattern set or fault coverage is given with the block.

8 Spare cells and revision cells
================================

The base layers hold 984 spare cells in 24 clusters, so that a logic fix
after tape-out needs new metal masks only. Every cluster holds the same 41
cells in four rows: 6 inverters, 3 NAND2, 3 NOR2, 2 each of AOI21, OAI21,
AOI22, OAI22, XOR2, AND2 and OR2, one each of XNOR2, AO21 and OA21, three
BUFx2 (RVT) for hold fixes, one BUFx4, three scan flops (SDFHx1, RVT), a
tie-high cell and a tie-low cell for each row. Gates are LVT. The kinds,
their reasons and the placement rules are in section 12.3 of the
specification. The clusters' lower-left corners are given in the following
table, in um from the die's origin. Each cluster is about 4.8 x 1.08 um.

=======  ================  =======  ================  =======  ================
Cluster  Lower left        Cluster  Lower left        Cluster  Lower left
=======  ================  =======  ================  =======  ================
c00      9.612, 108.270    c08      71.604, 52.380    c16      137.592, 99.360
c01      11.610, 61.290    c09      86.616, 74.250    c17      142.614, 144.450
c02      18.576, 145.260   c10      87.588, 12.420    c18      146.610, 60.210
c03      29.592, 19.440    c11      95.580, 106.380   c19      173.610, 26.460
c04      46.602, 65.340    c12      98.604, 148.230   c20      176.580, 89.370
c05      49.356, 105.300   c13      110.592, 47.250   c21      182.574, 146.340
c06      56.592, 24.300    c14      134.622, 74.250   c22      183.600, 44.280
c07      60.588, 140.400   c15      136.620, 19.440   c23      184.464, 101.250
=======  ================  =======  ================  =======  ================

Instances are named ``spare_cNN_KIND_I`` (``spare_c07_nand2_2`` is the third
NAND2 of cluster 7). Row ``R`` of a cluster has the tie-low cell
``spare_cNN_tielo_R``, whose net ``spare_cNN_tie_R`` ties every input of
that row, clock pins of the flops included. Every spare output is open.
Every logic cell of the release 1.3 layout is within 24.5 um of a cluster,
so a fix finds each kind of cell within that distance.

A fix in metal proceeds as follows.

1. Pick the nearest cluster with the cells that the fix needs, and keep its
   tie-high cell in mind for a new constant 1.
2. Cut each input that the fix uses off its row's tie net, at the pin, and
   route it to its new signal. Inputs that the fix does not use stay tied.
3. Route the cell's output to its loads, after cutting those loads off
   their old drivers.
4. For a spare flop, join its clock pin to the nearest leaf net of the
   unit's clock (the output of a clock gate or a clock buffer that clocks
   the unit's flops). The flop stays off the scan chains unless the fix
   also splices it into a chain.
5. Route the changed nets on M1 to M7 only, extract, and time every mode
   at both corners, as for the released layout.

The low byte of ``ID`` is the revision, 0x01 in release 1.2. Bit ``b``
comes from ``u_control.gen_revision[b].u_tie1`` (tie high) or
``u_tie0`` (tie low), which stand side by side in the middle of the
control logic. The bit's net (``u_control.gen_revision[b].tie[1]`` for a
1, ``tie[0]`` for a 0) runs from the driving cell to the register read
logic, and the other cell drives an unloaded net. A new revision moves each
changed bit's load pin from one cell's output to its neighbour's, in metal
alone. The revision should be raised with every metal revision, so that
software can tell the masks apart. ``make spare-cells`` reports the
revision that the layout gives, which must equal ``REVISION`` in the RTL.
