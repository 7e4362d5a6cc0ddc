# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from the bumps down to the rails
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source [file join $flow_dir floorplan_plan.tcl]
source [file join $flow_dir bumps.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_xmin [ord::dbu_to_microns [$core xMin]]
set core_ymin [ord::dbu_to_microns [$core yMin]]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Mesh of the platform's grid
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Strap pairs under the bump columns (M9) and rows (M8), VDD first, and
# three more pairs between each two, at the layers' widest strap of 2 um. At
# the first layout one 1.6 um pair a bump pitch left 6% of drop at the west
# edge, since such a strap has 12 ohm over one bump pitch. The offsets count
# from the core's edge.
# The pattern is stepped back to the first pair inside the core, so the
# west and south strips also have straps; the first layout's pairs began
# under the first bump column and row, and the cells west of it showed three
# times the drop of the rest. An offset places a strap's centre line.
set pair_centre [expr {$bump_first + [dict get $strap_offset VDD]}]
set x_offset [expr {fmod($pair_centre - $core_xmin, $strap_pitch)}]
set y_offset [expr {fmod($pair_centre - $core_ymin, $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
    -offset $x_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
    -offset $y_offset -starts_with POWER

# M7 straps under each M9 strap carry the current between M6 and M8. At the
# first layout, stacked vias from M5 to M8 and from M6 to M9 left M6 and M7
# landing shapes as wide as the straps they joined, over the layers' 0.64 um
# limit, and V6 cuts closer than 45 nm.
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$strap_width + $strap_gap - $m7_width}] \
    -pitch $strap_pitch -offset $x_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# One via layer at a time from the mesh to the bump straps. pdngen's default
# arrays set V6 and V8 cuts closer than the kit allows, so those two get a
# wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# SRAM supply pins run on M4 under the core's M5 straps. Over the macros
# M6 straps run at a quarter of the core's pitch, because a macro reached M6
# through thin M5 straps and a few two-cut V5 arrays, and the 64x28 macro
# read 7 mV more drop than the cells beside it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.384 -pitch 1.35 -offset 0.3 -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
