# ----------------------------------------------------------------------------
# power_sources.tcl
# Sign-off feed points from the bump list
# ----------------------------------------------------------------------------

# Prints the [power] sources for the die of a DEF as TOML. Run with tclsh:
# tclsh flow/power_sources.tcl DEF
set flow_dir [file dirname [info script]]
source [file join $flow_dir floorplan_plan.tcl]
source [file join $flow_dir bumps.tcl]

set def [open [lindex $argv 0]]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $def

set die_width  [expr {double($x1 - $x0) / $dbu}]
set die_height [expr {double($y1 - $y0) / $dbu}]
set sites [bump_sites $die_width $die_height $keepout_size]

puts "# [llength $sites] bumps on a die of [format %.3f $die_width] x [format %.3f $die_height] um"
dict for {net points} [bump_feeds $sites] {
    set items [lmap point $points {
        lassign $point layer x y
        format {["%s", %.1f, %.1f]} $layer $x $y
    }]
    puts "sources.$net = \[\n    [join $items ",\n    "],\n\]"
}
