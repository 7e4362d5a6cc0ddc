# ----------------------------------------------------------------------------
# lka_shift.sdc
# Scan shift mode of lka_top
# ----------------------------------------------------------------------------

set core_period 10000
set fab_period  10000
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir lka_clocks.sdc]

# Scan shift: every clock gate is open and every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]

# ----------------------------------------------------------------------------
# Stream ports at the shift budget
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set fab_edge [at_mean_arrival clk_fab]

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$fab_edge -max 3000 $stream_inputs
set_input_delay  {*}$fab_edge -min 0    $stream_inputs
set_output_delay {*}$fab_edge -max 3000 $stream_outputs
set_output_delay {*}$fab_edge -min 0    $stream_outputs

source [file join $constraints_dir lka_scan_ports.sdc]
source [file join $constraints_dir lka_crossings.sdc]
