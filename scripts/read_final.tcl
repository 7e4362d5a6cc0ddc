# ----------------------------------------------------------------------------
# read_final.tcl
# Libraries, final layout and clocks for the own checks
# ----------------------------------------------------------------------------

# Sourced with corner set (SS or FF); reads LKA_DB (.odb or .def) and
# LKA_SPEF, and times both clocks propagated at their functional periods.
source [file join [file dirname [info script]] read_libraries.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28}

set design $::env(LKA_DB)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $design
}

set core_period 1000
set fab_period  1250
source [file join [file dirname [info script]] .. constraints lka_clocks.sdc]
