# ----------------------------------------------------------------------------
# write_placed.tcl
# DEF and netlist of the placed database
# ----------------------------------------------------------------------------

# Environment: LKA_ODB (placed database), LKA_OUT (output folder)
read_db $::env(LKA_ODB)

file mkdir $::env(LKA_OUT)
write_def $::env(LKA_OUT)/lka_top.def
write_verilog -remove_cells {TAPCELL*} $::env(LKA_OUT)/lka_top.v
