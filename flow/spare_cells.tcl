# ----------------------------------------------------------------------------
# spare_cells.tcl
# Fixed spare-cell clusters after the tap cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_plan.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Row segments and the cells already in them (tap cells), by row origin y
set row_height 0
set site_width 0
set ::segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [$row getSpacing]
}
set ::taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Places for cells of the given widths from x on in the row at y, skipping
# taken sites, or an empty list when the row segment ends first. The flow
# sources this file inside a procedure, so the rows are global.
proc fit_row {y x widths step} {
    set segments $::segments
    set taken $::taken
    if {![dict exists $segments $y]} { return {} }
    set segment {}
    foreach candidate [dict get $segments $y] {
        lassign $candidate x0 x1
        if {$x >= $x0 && $x < $x1} { set segment $candidate }
    }
    if {![llength $segment]} { return {} }
    lassign $segment x0 x1 orient
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set places {}
    foreach width $widths {
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $blocked {
                lassign $span b0 b1
                if {$x < $b1 && $x + $width > $b0} {
                    set x [expr {$b1 + $step}]
                    set moved 1
                }
            }
        }
        if {$x + $width > $x1} { return {} }
        lappend places [list $x $orient]
        set x [expr {$x + $width + $step}]
    }
    return $places
}

# ----------------------------------------------------------------------------
# Cells of one cluster
# ----------------------------------------------------------------------------

# Each row gets a tie-low cell first, then the mix, widest cells first, to
# the row that is least filled
# Cells are numbered within their kind in the order of the plan
set cells {}
set numbers [dict create]
foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 931 "spare master $master_name not found" }
    for {set i 0} {$i < $count} {incr i} {
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        lappend cells [list $kind $master [$master getWidth] ${kind}_$number]
    }
}
set tie_master [$db findMaster $spare_tie_low]
set row_cells  [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0]
for {set r 0} {$r < $spare_rows} {incr r} {
    lset row_cells $r [list [list tielo $tie_master [$tie_master getWidth] tielo_$r]]
    lset row_widths $r [$tie_master getWidth]
}
foreach cell [lsort -integer -decreasing -index 2 $cells] {
    set least 0
    for {set r 1} {$r < $spare_rows} {incr r} {
        if {[lindex $row_widths $r] < [lindex $row_widths $least]} { set least $r }
    }
    lset row_cells $least [concat [lindex $row_cells $least] [list $cell]]
    lset row_widths $least [expr {[lindex $row_widths $least] + [lindex $cell 2] + $spare_gap * $site_width}]
}
set cluster_width 0
foreach width $row_widths { set cluster_width [expr {max($cluster_width, $width)}] }

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Each cluster goes to the free place nearest its centre in the plan, tried
# outwards a row and two sites at a time
set core [$block getCoreArea]
set index 0
foreach {x_um y_um} $spare_clusters {
    set cluster [format spare_c%02d $index]
    set x_target [expr {[ord::microns_to_dbu $x_um] - $cluster_width / 2}]
    set y_target [expr {[ord::microns_to_dbu $y_um] - $spare_rows * $row_height / 2}]
    set x_target [expr {[$core xMin] + ($x_target - [$core xMin]) / $site_width * $site_width}]
    set y_target [expr {[$core yMin] + ($y_target - [$core yMin]) / $row_height * $row_height}]

    set found {}
    set trials {}
    for {set dy -12} {$dy <= 12} {incr dy} {
        for {set dx -60} {$dx <= 60} {incr dx 2} {
            lappend trials [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dx $dy]
        }
    }
    foreach trial [lsort -integer -index 0 $trials] {
        lassign $trial distance dx dy
        set x [expr {$x_target + $dx * $site_width}]
        set y [expr {$y_target + $dy * $row_height}]
        set places {}
        for {set r 0} {$r < $spare_rows} {incr r} {
            set widths [lmap cell [lindex $row_cells $r] { lindex $cell 2 }]
            set row_places [fit_row [expr {$y + $r * $row_height}] $x $widths [expr {$spare_gap * $site_width}]]
            if {![llength $row_places]} break
            set last [lindex $row_places end 0]
            if {$last - $x > $cluster_width + 4 * $site_width} break
            lappend places $row_places
        }
        if {[llength $places] == $spare_rows} {
            set found [list $x $y $places]
            break
        }
    }
    if {![llength $found]} { utl::error FLW 932 "no room for $cluster near $x_um $y_um um" }
    lassign $found x y places

    for {set r 0} {$r < $spare_rows} {incr r} {
        set row_y [expr {$y + $r * $row_height}]
        set net [odb::dbNet_create $block ${cluster}_tie_$r]
        foreach cell [lindex $row_cells $r] place [lindex $places $r] {
            lassign $cell kind master width suffix
            lassign $place cell_x orient
            set inst [odb::dbInst_create $block $master ${cluster}_$suffix]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            dict lappend ::taken $row_y [list $cell_x [expr {$cell_x + $width}]]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                } elseif {$kind ne "tielo" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $net
                }
            }

            # A spare flop is left free of dont-touch, which stops the tree builder
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        }
        $net setDoNotTouch 1
    }
    puts [format "spare: %s at %.3f %.3f um" $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
}
puts "spare: $index clusters of [expr {[llength $cells] + $spare_rows}] cells"
