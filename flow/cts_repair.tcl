# ----------------------------------------------------------------------------
# cts_repair.tcl
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built. The stage runs with
# SKIP_CTS_REPAIR_TIMING, so this is the only repair after the tree.
set ::clock_tree_built 1
read_sdc $::env(LKA_FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
