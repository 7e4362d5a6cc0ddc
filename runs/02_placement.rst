.. ----------------------------------------------------------------------------
.. 02_placement.rst
.. First placement of the full design on the planned floorplan
.. ----------------------------------------------------------------------------

========================
Run 02: first placement
========================

The synthesized netlist of run 01 was taken through the floorplan, scan flop
swap, power grid, global placement, scan stitching, timing-driven placement,
repair and detailed placement (``make place``, then ``make report-place``).

Floorplan
=========

The core is 208.71 x 160.65 um (die 210.87 x 162.81 um), not the planned
187 x 144 um, because the scan flops bring the cell area to 10,619 um2
against the 7,000 um2 planned. The macros keep the plan's places, scaled to
the core, with the predictor macros flush with the east edge above the
keep-out. The floorplan check (``make check-floorplan``) reports every
target met: aspect 1.30, placed utilization 53%, the keep-out blocked on
every layer, all 128 pins on their edges, every macro facing its logic,
eight chains (575 flops on ``clk_fab``, 2,067 to 2,068 on each of the seven
``clk_core`` chains) and signals on M2 to M7.

Timing
======

Placed timing at SS in ``func``, with scan flops, clock gates, OCV and
uncertainty, ideal clocks:

.. code-block:: text

   clock       setup_wns    setup_tns    failing   hold_wns
   clk_core          0.0          0.0          0       52.9
   clk_fab           0.0          0.0          0       29.3

   slack  startpoint -> endpoint
    38.7  gen_lane[1].u_lane.s1_row_start[38] -> gen_lane[1].u_lane.s2_residual[142]
    41.5  gen_lane[2].u_lane.satd[1] -> u_decide.group_partial[14]
    43.8  gen_lane[1].u_lane.s1_column_step[28] -> gen_lane[1].u_lane.s2_residual[70]
    45.0  gen_lane[2].u_lane.s4_pair_max[4] -> gen_lane[2].u_lane.satd[11]

The worst paths lie in the lanes' prediction and residual stage and in the
decision's SATD accumulation, as the plan expected. The worst setup slack is
+38.7 ps on ``clk_core`` and +313 ps on ``clk_fab``, within the 50 ps that
the trial netlist was allowed to miss by.

Global routing estimate: 590,396 um of wire, the tightest area at 93% of
routing capacity, two gcell edges 2 tracks over their adjusted capacity and
none of the die above 100%.

Equivalence
===========

The placed netlist, with scan flops, chains and repair buffers, was proved
equal to the RTL with ``test_scan_en`` and ``test_mode`` at 0 (``make
equivalence``, 43 s).
