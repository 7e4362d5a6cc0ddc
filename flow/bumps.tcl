# ----------------------------------------------------------------------------
# bumps.tcl
# Supply bumps and the strap pairs beneath them
# ----------------------------------------------------------------------------

# Bumps lie on a 50 um grid from (25, 25) um of the die, VDD where the column
# and row indexes add up to an even number and VSS elsewhere. The site inside
# the keep-out is dropped. Each bump column has an M9 strap pair and each
# bump row an M8 strap pair, VDD to the west or south and VSS to the east or
# north, and each bump lands only on its own net's strap. Seven further pairs
# run between each two, so the straps repeat at an eighth of the bump pitch,
# which leaves the 1 um that 2 um straps need between pairs.
set bump_pitch  50.0
set bump_first  25.0
set bump_pad    16.0
set strap_width 2.0
set strap_gap   1.0
set strap_pitch [expr {$bump_pitch / 8}]

# Strap centre offset from the bump's centre line, by net
set strap_offset [dict create VDD [expr {-($strap_width + $strap_gap) / 2}] \
                              VSS [expr {($strap_width + $strap_gap) / 2}]]

# Bumps as {net x y} for a die of the given size
proc bump_sites {die_width die_height keepout_size} {
    global bump_pitch bump_first bump_pad
    set sites {}
    set column 0
    for {set x $bump_first} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        set row 0
        for {set y $bump_first} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            set in_keepout [expr {$x + $bump_pad / 2 > $die_width - $keepout_size && $y - $bump_pad / 2 < $keepout_size}]
            if {!$in_keepout} {
                lappend sites [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y]
            }
            incr row
        }
        incr column
    }
    return $sites
}

# Feed points for sign-off: five points along the bump's own M9 strap,
# spread over the pad
proc bump_feeds {sites} {
    global bump_pad strap_offset
    set feeds {}
    foreach site $sites {
        lassign $site net x y
        set strap_x [expr {$x + [dict get $strap_offset $net]}]
        foreach step {-2 -1 0 1 2} {
            dict lappend feeds $net [list M9 $strap_x [expr {$y + $step * $bump_pad / 5}]]
        }
    }
    return $feeds
}
