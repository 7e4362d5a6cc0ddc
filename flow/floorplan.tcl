# ----------------------------------------------------------------------------
# floorplan.tcl
# Keep-out, macros, pins and scan flops after the floorplan
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source [file join $flow_dir floorplan_plan.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set die      [$block getDieArea]
set die_xmax [ord::dbu_to_microns [$die xMax]]
set die_ymax [ord::dbu_to_microns [$die yMax]]
set core      [$block getCoreArea]
set core_xmin [ord::dbu_to_microns [$core xMin]]
set core_ymin [ord::dbu_to_microns [$core yMin]]
set core_xmax [ord::dbu_to_microns [$core xMax]]
set core_ymax [ord::dbu_to_microns [$core yMax]]

# The plan's places are given for the planned core and scale with this one
lassign $planned_core planned_width planned_height
set x_scale [expr {($core_xmax - $core_xmin) / $planned_width}]
set y_scale [expr {($core_ymax - $core_ymin) / $planned_height}]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_xmin [expr {$die_xmax - $keepout_size}]
set keepout_ymax $keepout_size
set keepout [lmap value [list $keepout_xmin 0 $die_xmax $keepout_ymax] {ord::microns_to_dbu $value}]

odb::dbBlockage_create $block {*}$keepout
foreach layer_name $all_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}

# Rows end at the keep-out's west edge, so no cell, tap or rail enters it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keepout 3] || [$box xMax] <= [lindex $keepout 0]} continue
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set sites   [expr {([lindex $keepout 0] - [$box xMin]) / $spacing}]
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pins on tracks: each macro moves by less than a track pitch, so that its
# first signal pin is centred on an M4 track and an M5 track crosses it a
# third of its width from the macro's side. The router then reaches every
# pin along M4. With the M5 track at the pin's centre or just outside it,
# it set vias whose M4 landings came too close to the register file's
# supply stripes and blockage, and left 66 to 471 spacing faults there.
set x_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set y_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set x_track_first [lindex $x_tracks 0]
set x_track_step  [expr {[lindex $x_tracks 1] - $x_track_first}]
set y_track_first [lindex $y_tracks 0]
set y_track_step  [expr {[lindex $y_tracks 1] - $y_track_first}]

set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set at [lsearch -exact $macro_plan $name]
    if {$at < 0} {
        utl::error FLW 901 "macro $name has no place in the floorplan plan"
    }
    lassign [lrange $macro_plan $at+1 $at+3] x y orient
    set master [$inst getMaster]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]

    if {$x eq "east"} {
        set x [expr {$core_xmax - $width}]
    } else {
        set x [expr {min($core_xmin + $x * $x_scale, $core_xmax - $width)}]
    }
    set y [expr {min($core_ymin + $y * $y_scale, $core_ymax - $height)}]
    if {$x + $width > $keepout_xmin && $y < $keepout_ymax} {
        utl::error FLW 902 "macro $name overlaps the keep-out"
    }

    # Centre of the first signal pin, in the master and then in the die
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} break
    }
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_width [expr {[$pin_box xMax] - [$pin_box xMin]}]
    if {$orient eq "MY"} {
        set pin_x [expr {[$master getWidth] - $pin_x - $pin_width / 6}]
    } else {
        set pin_x [expr {$pin_x + $pin_width / 6}]
    }

    set x_dbu [ord::microns_to_dbu $x]
    set y_dbu [ord::microns_to_dbu $y]
    set x_off [expr {($x_dbu + $pin_x - $x_track_first) % $x_track_step}]
    set y_off [expr {($y_dbu + $pin_y - $y_track_first) % $y_track_step}]
    set x_dbu [expr {$x_dbu - $x_off >= [$core xMin] ? $x_dbu - $x_off : $x_dbu + $x_track_step - $x_off}]
    set y_dbu [expr {$y_dbu - $y_off >= [$core yMin] ? $y_dbu - $y_off : $y_dbu + $y_track_step - $y_off}]
    set x [ord::dbu_to_microns $x_dbu]
    set y [ord::dbu_to_microns $y_dbu]

    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend placed $name
}
puts "floorplan: [llength $placed] macros placed"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Clocks enter at fixed places: clk_core at the middle of the south edge,
# clk_fab in the middle of the input stream's stretch of the west edge
set west_from  [expr {$core_ymin + 45.0 * $y_scale}]
set west_to    [expr {$core_ymin + 100.0 * $y_scale}]
set north_from [expr {$core_xmin + 40.0 * $x_scale}]
set north_to   [expr {$core_xmin + 90.0 * $x_scale}]
set south_from 10.0
set south_to   [expr {$keepout_xmin - 5.0}]

place_pin -pin_name clk_core -layer $pin_layer_south_north -location [list [expr {$die_xmax / 2}] 0] -force_to_die_boundary
place_pin -pin_name clk_fab  -layer $pin_layer_west_east -location [list 0 [expr {($west_from + $west_to) / 2}]] -force_to_die_boundary

set regions [dict create \
    left   "left:$west_from-$west_to" \
    top    "top:$north_from-$north_to" \
    bottom "bottom:$south_from-$south_to"]
dict for {edge patterns} $pin_edges {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set port_name [get_full_name $port]
            if {$port_name ni {clk_core clk_fab}} {
                lappend names $port_name
            }
        }
    }
    set_io_pin_constraint -region [dict get $regions $edge] -pin_names $names
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file join $flow_dir scan_swap.tcl]
