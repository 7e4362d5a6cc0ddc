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
figures below are those of the sign-off run at commit ``47ec1e5`` (run 07).

1 Views
=======

``make views`` writes the hand-off views into ``build/views``. They are
given in the following table.

======================  =======================================================
File                    Content
======================  =======================================================
``6_final.gds``         layout, cells and the block's own power grid merged
``6_final.v``           netlist with scan, clock tree and repair buffers
``6_final.spef``        extracted parasitics
``6_final.sdc``         the flow's constraints of the final layout
``lka_top.lef``         abstract: pins, and each used layer blocked over the die
``lka_top_SS.lib``      timing view at SS, functional mode, no port environment
``lka_top_FF.lib``      timing view at FF, functional mode, no port environment
======================  =======================================================

The Liberty views are written one corner a session, from the functional
constraints without the block's driving cell and output load, so the
integrator's own drivers and loads apply. Path exceptions with ``-through``
or ``-to`` are left out of them, which can only make them tighter. The SRAM
macros have typical views only and are derated by 10% in the constraints.

2 Outline and pins
==================

The die is 209.250 x 161.460 um. A 30 x 30 um keep-out at the south-east
corner holds the chip's process monitor and is closed to cells, to routing
on every layer and to bumps. Signal pins lie on M4 on the west edge and on
M5 on the north and south edges. The edges are given in the following
table.

======  =====================================================================
Edge    Pins
======  =====================================================================
west    input stream, ``clk_fab``, ``rst_fab_n``
north   output stream
south   ``clk_core``, ``rst_core_n``, ``test_mode``, ``test_scan_en``,
        ``test_scan_in``, ``test_scan_out``
======  =====================================================================

3 Power
=======

The block uses M1 to M7 for signals and M8 and M9 for power. Its bumps lie
on a 50 um grid from (25, 25) um, VDD and VSS alternating, with the site in
the keep-out left out: 6 VDD and 5 VSS bumps. Each bump lands on its own
net's 2 um strap under its centre, and the strap pairs repeat every 6.25 um.
At the workload's power of 32.6 mW (TT, 20.5 mW of it the macros' Liberty
power), the static drop inside the block is 1.80% on VDD and 1.70% on VSS,
fed at the bumps. The chip's package and bump drop come on top of this, and
the two must share the 3% at 1.25 times full load that the requirements
give.

4 Clocks, resets and test
=========================

``clk_core`` runs at 1.0 GHz and ``clk_fab`` at 800 MHz. The clock trees'
insertion delays, from the ports to the registers, are given in the
following table, for balancing against the chip's tree.

===========  ==============  ==============  ==========
Clock        SS mean (ps)    FF mean (ps)    Skew, SS
===========  ==============  ==============  ==========
clk_core     360             184             60 ps
clk_fab      211             109             26 ps
===========  ==============  ==============  ==========

Port budgets count from the mean clock arrival at the port registers, as
the interface document gives them. Both resets are asynchronous at the pins
and synchronized inside, and each domain can be reset alone. In shift mode
(``test_mode`` and ``test_scan_en`` high) the eight chains run between
``test_scan_in[k]`` and ``test_scan_out[k]``: chain 0 on ``clk_fab`` with
575 flops, chains 1 to 7 on ``clk_core`` with 2,067 or 2,068 flops. Each
scan flop passes its data on inverted, so a chain of an odd number of flops
gives its pattern back inverted. The memories are tested by the block's own
BIST, started through the input stream.
