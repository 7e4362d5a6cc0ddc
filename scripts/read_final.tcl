# ----------------------------------------------------------------------------
# read_final.tcl
# Libraries, final layout and clocks for the own checks
# ----------------------------------------------------------------------------

# Sourced with corner set (SS or FF); reads LKA_DB (.odb or .def) and
# LKA_SPEF, and times both clocks propagated at their functional periods.
source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(LKA_DB)

set core_period 1000
set fab_period  1250
source [file join [file dirname [info script]] .. constraints lka_clocks.sdc]
