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

# test_mode and test_scan_en get no case analysis here. They are timed as
# if a clk_core register launched them at the mean clock arrival, so that
# the flow buffers their nets and repairs hold on the shift paths. The
# sign-off modes hold them by case analysis.
source /opt/signoff/sdc.tcl
set test_pins [get_ports {test_mode test_scan_en}]
set_input_delay {*}[at_mean_arrival clk_core] 0 $test_pins

# Into the fabric domain the test pins would be timed across the
# asynchronous boundary, at the 250 ps that the two periods leave. Their
# timing there is that of shift, at 10 ns, which the shift mode checks.
set_false_path -from $test_pins -to [get_clocks clk_fab]

# test_scan_en reaches test_scan_out through the chain's AND gate only in
# shift, at 10 ns. Timed at the functional periods, the port-to-port path
# would make repair build a second enable tree for a path that never runs.
set_false_path -from $test_pins -to [get_ports {test_scan_out[*]}]

source [file join $constraints_dir lka_streams.sdc]
source [file join $constraints_dir lka_scan_ports.sdc]
source [file join $constraints_dir lka_crossings.sdc]
