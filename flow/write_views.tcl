# ----------------------------------------------------------------------------
# write_views.tcl
# Abstract LEF and Liberty view of the final layout
# ----------------------------------------------------------------------------

# Environment: LKA_ODB, LKA_SPEF, LKA_CORNER (SS or FF), LKA_OUT. One corner
# a session, because with both loaded the fast view took the slow corner's
# clock-to-output delays. The LEF is written with the SS view.
set corner $::env(LKA_CORNER)
set out    $::env(LKA_OUT)

source [file join [file dirname [info script]] .. scripts read_libraries.tcl]

# Layout and functional constraints. The SDC's driving cell is skipped and
# the output load set to zero, because the integrator's drivers and loads
# replace the block's own port environment. A driving cell, once set, would
# also be counted into every arc of the view.
read_db $::env(LKA_ODB)
read_spef $::env(LKA_SPEF)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. constraints lka_func.sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_load 0 [all_outputs]
set_propagated_clock [all_clocks]

write_timing_model -library_name lka_top_$corner $out/lka_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/lka_top.lef
}
