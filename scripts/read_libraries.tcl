# ----------------------------------------------------------------------------
# read_libraries.tcl
# Cell and macro Liberty of one corner
# ----------------------------------------------------------------------------

# Sourced with corner set (SS or FF)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_liberty $libs/$macro.lib
}
