# ----------------------------------------------------------------------------
# lka_flow.sdc
# Implementation constraints with the test pins left free
# ----------------------------------------------------------------------------

set core_period 1000
set fab_period  1250
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir lka_clocks.sdc]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode and test_scan_en get no case analysis here, so that the flow
# buffers their nets and repairs them. Each is timed into each clock domain
# as if a register of that domain launched it at the mean clock arrival, at
# the functional period, which is tighter than shift's 10 ns.
source /opt/signoff/sdc.tcl
set test_pins [get_ports {test_mode test_scan_en}]
set_input_delay {*}[at_mean_arrival clk_core] 0 $test_pins
set_input_delay {*}[at_mean_arrival clk_fab]  0 -add_delay $test_pins

# The launch of one domain's reference into the other would be timed at the
# 250 ps that the two functional periods leave, which no mode has: test_mode
# is held in every mode, and test_scan_en switches only in shift, where both
# clocks run at 10 ns and the shift mode times its setup from both clocks'
# references.
set_false_path -from [get_clocks clk_core] -through $test_pins -to [get_clocks clk_fab]
set_false_path -from [get_clocks clk_fab]  -through $test_pins -to [get_clocks clk_core]

# test_scan_en reaches test_scan_out through the chain's AND gate, a path
# that runs only in shift, where the shift mode times it at 10 ns. Timed at
# the functional periods, the port-to-port path would make repair build a
# second enable tree.
set_false_path -from $test_pins -to [get_ports {test_scan_out[*]}]

source [file join $constraints_dir lka_streams.sdc]
source [file join $constraints_dir lka_scan_ports.sdc]
source [file join $constraints_dir lka_crossings.sdc]
