# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a DEF
# ----------------------------------------------------------------------------

# Environment: LKA_DEF (layout), LKA_PICTURE (PNG to write). Runs in
# openroad without -gui, with QT_QPA_PLATFORM=offscreen, where the display
# controls cannot be set, so the picture shows every layer.
source [file join [file dirname [info script]] .. scripts read_layout.tcl]
read_layout $::env(LKA_DEF)

save_image -width 1200 $::env(LKA_PICTURE)
