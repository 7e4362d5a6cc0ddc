# ----------------------------------------------------------------------------
# floorplan_plan.tcl
# Floorplan targets of the layout hooks and the check
# ----------------------------------------------------------------------------

set utilization  0.53
set aspect_ratio 1.3

# The outline of release 1.0 (die 209.250 x 161.460 um), held for later
# releases of the same block: the die no longer follows the cell area, and
# the floorplan stage stops when the cells would need more than the core.
set frozen_die {209.250 161.460}
set utilization_max 0.60

# Die edge to core edge, a whole number of rows
set core_margin 1.08

# Process monitor keep-out at the south-east corner of the die
set keepout_size 30.0

# Signal and supply layers
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set all_layers    {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# Macros: instance, x and y of the lower-left corner in the core, in um, and
# orientation. Pins lie on one side: R0 faces them west, MY faces them east,
# towards the logic that drives each macro. Positions are given for the
# planned core of 187 x 144 um and scale with the core that synthesis
# brings; "east" puts a macro flush with the core's east edge.
set planned_core {187.0 144.0}
set macro_plan {
    u_intra.u_above_row.u_macro         0.0    0.0  MY
    u_intra.u_above_mode.u_macro        0.0   46.0  MY
    u_input.u_block_fifo.u_macro       20.0   56.0  MY
    u_fitter.u_history0.u_macro       100.0    0.0  MY
    u_fitter.u_history1.u_macro       100.0   51.0  MY
    u_fitter.u_history2.u_macro       100.0  102.0  MY
    u_fitter.u_sums.u_macro           138.0    0.0  R0
    u_fitter.u_history3.u_macro       138.0  102.0  R0
    u_predictor.u_window.u_macro       east   28.0  R0
    u_predictor.u_trajectory.u_macro   east  106.0  R0
}

# Pins by edge
set pin_edges {
    left   {clk_fab rst_fab_n s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready}
    top    {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready}
    bottom {clk_core rst_core_n test_mode test_scan_en test_scan_in* test_scan_out*}
}

# Pin layers of the east-west and the north-south edges, as IO_PLACER_H and
# IO_PLACER_V give them to the pin placer
set pin_layer_west_east   M4
set pin_layer_south_north M5

# Scan chains: chain 0 on clk_fab, chains 1 to 7 on clk_core
set scan_chains {clk_fab 1 clk_core 7}
