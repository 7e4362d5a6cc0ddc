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

# Strap pairs under the bump columns (M9) and rows (M8), VDD first. The
# offsets count from the core's edge.
set pair_start [expr {$bump_first - ($strap_width + $strap_gap) / 2 - $strap_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $bump_pitch \
    -offset [expr {$pair_start - $core_xmin}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch $bump_pitch \
    -offset [expr {$pair_start - $core_ymin}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stacked vias from the bump straps to the mesh. pdngen's default via arrays
# above M6 set their cuts closer than the kit's via spacing allows: V6 needs
# a cut pitch of 0.078 um and V8 one of 0.114 um, and a stack takes one
# pitch for all its cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# SRAM supply pins run on M4 under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
