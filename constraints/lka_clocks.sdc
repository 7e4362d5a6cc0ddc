# ----------------------------------------------------------------------------
# lka_clocks.sdc
# Clocks, uncertainty and derates of lka_top
# ----------------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The
# sourcing mode file sets core_period and fab_period.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period $fab_period  [get_ports clk_fab]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_fab]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_fab}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
