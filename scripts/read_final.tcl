# ----------------------------------------------------------------------------
# read_final.tcl
# Libraries, final layout and clocks for the own checks
# ----------------------------------------------------------------------------

# Sourced with corner set (SS or FF); reads LKA_DB (.odb or .def) and
# LKA_SPEF, and times both clocks propagated at their functional periods.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set macros {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28}

foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $libs/$macro.lib
}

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
