# ----------------------------------------------------------------------------
# read_layout.tcl
# Layout of the own checks, from a database or a DEF
# ----------------------------------------------------------------------------

# A .odb is read as it is; any other file is read as DEF over the kit's
# cells and the four macros
proc read_layout {design} {
    if {[file extension $design] eq ".odb"} {
        read_db $design
        return
    }
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $design
}
