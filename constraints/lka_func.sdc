# ----------------------------------------------------------------------------
# lka_func.sdc
# Functional mode of lka_top
# ----------------------------------------------------------------------------

set core_period 1000
set fab_period  1250
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir lka_clocks.sdc]

# Test pins are static in functional operation: clock gates follow their
# enables and every scan flop takes its D input
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off, so test_scan_out stays low
set_case_analysis 0 [get_ports test_scan_en]

# Scan data is not sampled while test_scan_en is low, and the scan inputs
# have no functional budget, so they are held too
set_case_analysis 0 [get_ports {test_scan_in[*]}]

source [file join $constraints_dir lka_streams.sdc]
source [file join $constraints_dir lka_crossings.sdc]
