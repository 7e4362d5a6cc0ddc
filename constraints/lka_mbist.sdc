# ----------------------------------------------------------------------------
# lka_mbist.sdc
# Memory BIST mode of lka_top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] lka_func.sdc]

# BIST select register, as named in the netlist without the cell tag
set bist_select_register u_bist.bist_select

# March test: the BIST select register holds 1, so its inverted output is 0
# and the collar of every selected SRAM takes the BIST engine's accesses
set_case_analysis 0 [get_pins "$bist_select_register\$*/QN"]
