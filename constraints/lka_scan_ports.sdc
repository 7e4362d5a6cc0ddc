# ----------------------------------------------------------------------------
# lka_scan_ports.sdc
# Scan port budgets at the clock periods in force
# ----------------------------------------------------------------------------

# Chain 0 shifts on clk_fab and chains 1 to 7 on clk_core. The ports get 30%
# of the period in force, which is the 3.0 ns shift budget at 10 ns and keeps
# the chain ends timed, with hold, at the functional periods of the flow.
source /opt/signoff/sdc.tcl
set scan_share 0.3

set core_edge [at_mean_arrival clk_core]
set fab_edge  [at_mean_arrival clk_fab]

set scan_in_fab   [get_ports {test_scan_in[0]}]
set scan_out_fab  [get_ports {test_scan_out[0]}]
set scan_in_core  [get_ports {test_scan_in[1] test_scan_in[2] test_scan_in[3] test_scan_in[4] test_scan_in[5] test_scan_in[6] test_scan_in[7]}]
set scan_out_core [get_ports {test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4] test_scan_out[5] test_scan_out[6] test_scan_out[7]}]

set_input_delay  {*}$fab_edge  -max [expr {$scan_share * $fab_period}]  $scan_in_fab
set_input_delay  {*}$fab_edge  -min 0 $scan_in_fab
set_output_delay {*}$fab_edge  -max [expr {$scan_share * $fab_period}]  $scan_out_fab
set_output_delay {*}$fab_edge  -min 0 $scan_out_fab

set_input_delay  {*}$core_edge -max [expr {$scan_share * $core_period}] $scan_in_core
set_input_delay  {*}$core_edge -min 0 $scan_in_core
set_output_delay {*}$core_edge -max [expr {$scan_share * $core_period}] $scan_out_core
set_output_delay {*}$core_edge -min 0 $scan_out_core
