# ----------------------------------------------------------------------------
# floorplan_size.tcl
# Die and core: the frozen outline, and the utilization in it
# ----------------------------------------------------------------------------

# The core of release 1.0 held the synthesized cells, counted as scan flops,
# and the macros at 53% utilization, plus the keep-out, as a 1.3:1
# rectangle. That size is printed; the die is now the frozen outline.
source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

# The floorplan stage repairs timing before any later stage has barred cells
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_} $name -> size]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_R]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Spare clusters, placed after the tap cells
set spare_area 0.0
set cluster_count [expr {[llength $spare_clusters] / 2}]
foreach {kind master_name count} [concat $spare_mix [list tielo $spare_tie_low $spare_rows]] {
    set master [$db findMaster $master_name]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set spare_area [expr {$spare_area + $cluster_count * $count * $area}]
}
puts [format "floorplan: %d spare clusters, %.1f um2" $cluster_count $spare_area]
set cell_area [expr {$cell_area + $spare_area}]

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

# Both tie cells of each revision bit and the bit's net keep their names and
# connections. Tie repair would otherwise give the bit a cell of its own and
# remove the open one.
foreach inst [$block getInsts] {
    if {[string match {u_control.gen_revision*.u_tie[01]} [string map {\\ {}} [$inst getName]]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

set keepout_in_core [expr {($keepout_size - $core_margin) ** 2}]
set core_area   [expr {($cell_area + $macro_area) / $utilization + $keepout_in_core}]
set core_width  [expr {$site_width * ceil(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * ceil($core_width / $aspect_ratio / $row_height)}]

puts [format "floorplan: the cells at %.0f%% would take a core of %.3f x %.3f um" \
    [expr {100 * $utilization}] $core_width $core_height]

# The frozen outline
lassign $frozen_die die_width die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization_now [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "floorplan: utilization %.1f%% in the frozen core" [expr {100 * $utilization_now}]]
if {$utilization_now > $utilization_max} {
    utl::error FLW 903 [format "the cells need %.1f%% of the frozen core, over %.0f%%" \
        [expr {100 * $utilization_now}] [expr {100 * $utilization_max}]]
}

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, keep-out %.1f um2 of the core" \
    $cell_area $macro_area $keepout_in_core]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]
