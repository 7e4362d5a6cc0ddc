# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a DEF
# ----------------------------------------------------------------------------

# Environment: LKA_DEF (layout), LKA_PICTURE (PNG to write). Runs in
# openroad without -gui, with QT_QPA_PLATFORM=offscreen, where the display
# controls cannot be set, so the picture shows every layer.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LKA_DEF)

save_image -width 1200 $::env(LKA_PICTURE)
