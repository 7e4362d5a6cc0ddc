# ----------------------------------------------------------------------------
# lka_shift.sdc
# Scan shift mode of lka_top
# ----------------------------------------------------------------------------

set core_period 10000
set fab_period  10000
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir lka_clocks.sdc]

# Scan test: every clock gate is open
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge  [at_mean_arrival clk_fab]

# ----------------------------------------------------------------------------
# Scan enable at the shift budget
# ----------------------------------------------------------------------------

# test_scan_en switches between shift and capture, so it is timed to the
# scan enable pin of every flop and to the test_scan_out gates, against the
# clock of each chain
set scan_enable [get_ports test_scan_en]
set_input_delay {*}$core_edge -max 3000 $scan_enable
set_input_delay {*}$core_edge -min 0    $scan_enable
set_input_delay {*}$fab_edge  -max 3000 -add_delay $scan_enable
set_input_delay {*}$fab_edge  -min 0    -add_delay $scan_enable

# Each flop's hold is checked against the reference of its own clock, since
# from the other clock's reference the enable would be held against a tree
# of another depth. Setup stays timed from both references.
set_false_path -hold -from [get_clocks clk_core] -through $scan_enable -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -through $scan_enable -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Stream ports at the shift budget
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$fab_edge -max 3000 $stream_inputs
set_input_delay  {*}$fab_edge -min 0    $stream_inputs
set_output_delay {*}$fab_edge -max 3000 $stream_outputs
set_output_delay {*}$fab_edge -min 0    $stream_outputs

source [file join $constraints_dir lka_scan_ports.sdc]
source [file join $constraints_dir lka_crossings.sdc]
