# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare clusters, their ties and reach, revision cells
# ----------------------------------------------------------------------------

# Environment: LKA_DB, the final database (.odb) or a layout (.def)
set revision_distance_max 5.0
set revision_masters {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R}

set root [file dirname [file dirname [file normalize [info script]]]]

proc give_up {text} {
    puts "FAIL: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Plan and layout
# ----------------------------------------------------------------------------

if {[catch {source $root/flow/spare_plan.tcl} message]} {
    give_up "cannot read flow/spare_plan.tcl: $message"
}
foreach name {spare_mix spare_tie_low spare_rows spare_clusters spare_share_min spare_reach} {
    if {![info exists $name]} { give_up "flow/spare_plan.tcl sets no $name" }
}
if {[llength $spare_mix] % 3 || [llength $spare_clusters] % 2 || ![llength $spare_clusters]} {
    give_up "flow/spare_plan.tcl has a malformed spare_mix or spare_clusters"
}

if {![info exists ::env(LKA_DB)] || ![file readable $::env(LKA_DB)]} {
    give_up "no readable layout in LKA_DB"
}
# Errors of the reader end in FAIL, so that a layout that cannot be read
# never passes.
source $root/scripts/read_layout.tcl
set loaded [catch {
    read_layout $::env(LKA_DB)
    set block [ord::get_db_block]
} message]
if {$loaded || $block eq "NULL"} { give_up "cannot read $::env(LKA_DB): $message" }
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

proc is_tie {master} { string match TIE* [$master getName] }

# Drivers and loads of a net, as lists of "instance/pin" or "port"
proc net_pins {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { lappend drivers $pin }
        if {[$iterm isInputSignal]} { lappend loads $pin }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT   { lappend drivers "port [$bterm getName]" }
            default { lappend loads "port [$bterm getName]" }
        }
    }
    list $drivers $loads
}

set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

# ----------------------------------------------------------------------------
# Planned cells
# ----------------------------------------------------------------------------

# Cells of one cluster as name suffix and master. A kind counts its cells
# across its masters, in the order of the plan.
set planned [dict create]
set kind_rows {}
set next [dict create]
foreach {kind master count} $spare_mix {
    set first [expr {[dict exists $next $kind] ? [dict get $next $kind] : 0}]
    for {set i $first} {$i < $first + $count} {incr i} {
        dict set planned ${kind}_$i [list $kind $master]
    }
    dict set next $kind [expr {$first + $count}]
    lappend kind_rows $kind $master $count
}
for {set row 0} {$row < $spare_rows} {incr row} {
    dict set planned tielo_$row [list tielo $spare_tie_low]
}
lappend kind_rows tielo $spare_tie_low $spare_rows

set clusters {}
set centres [dict create]
foreach {x y} $spare_clusters {
    set cluster c[format %02d [llength $clusters]]
    lappend clusters $cluster
    dict set centres $cluster [list $x $y]
}

# ----------------------------------------------------------------------------
# Cells of the layout
# ----------------------------------------------------------------------------

set cells 0
set spares 0
set spare_ties 0
set unplanned {}
set logic {}
array set spare {}
array set box {}
array set revision {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} continue
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} continue
    if {$type eq "CORE_SPACER" || [string match FILLER* $master_name] || [string match DECAP* $master_name]} continue
    incr cells
    set name [plain [$inst getName]]
    set bbox [$inst getBBox]

    if {[string match spare_* $name]} {
        incr spares
        if {[is_tie $master]} { incr spare_ties }
        if {![regexp {^spare_(c\d\d)_(.+)$} $name -> cluster suffix] || $cluster ni $clusters} {
            lappend unplanned $name
            continue
        }
        if {[info exists box($cluster)]} {
            lassign $box($cluster) x0 y0 x1 y1
            set box($cluster) [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
        } else {
            set box($cluster) [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
        if {[dict exists $planned $suffix]} {
            set spare($cluster,$suffix) $inst
        } else {
            lappend unplanned $name
        }
        continue
    }

    if {[regexp {^u_control\.gen_revision\[(\d+)\]\.u_tie([01])$} $name -> bit tie]} {
        set revision($bit,$tie) $inst
    }
    if {[is_tie $master]} continue
    lappend logic [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}] $inst
}

# ----------------------------------------------------------------------------
# Spare cells by kind and cluster
# ----------------------------------------------------------------------------

# Found counts go by kind and master whatever the number in the name, so
# that a cell numbered out of the plan's order shows as a wrong master only.
set found [dict create]
foreach key [array names spare] {
    set kind [lindex [dict get $planned [lindex [split $key ,] 1]] 0]
    dict incr found "$kind [[$spare($key) getMaster] getName]"
}

puts "\nSpare cells by kind and master, over [llength $clusters] clusters"
puts [format "%-7s %-22s %8s %8s" kind master planned found]
foreach {kind master count} $kind_rows {
    set count_found [expr {[dict exists $found "$kind $master"] ? [dict get $found "$kind $master"] : 0}]
    puts [format "%-7s %-22s %8d %8d" $kind $master [expr {$count * [llength $clusters]}] $count_found]
}

foreach cluster $clusters {
    dict for {suffix plan} $planned {
        if {![info exists spare($cluster,$suffix)]} continue
        set master_name [[$spare($cluster,$suffix) getMaster] getName]
        if {$master_name ne [lindex $plan 1]} {
            miss "spare_${cluster}_$suffix is $master_name, the plan says [lindex $plan 1]"
        }
    }
}

if {[llength $unplanned]} {
    miss "spare cells not in the plan: [llength $unplanned], such as [lindex $unplanned 0]"
}

foreach cluster $clusters {
    if {![llength [array names spare $cluster,*]]} {
        miss "cluster $cluster at ([join [dict get $centres $cluster] {, }]) um is missing"
        continue
    }
    set kinds [dict create]
    dict for {suffix plan} $planned {
        if {![info exists spare($cluster,$suffix)]} { dict lappend kinds [lindex $plan 0] spare_${cluster}_$suffix }
    }
    dict for {kind names} $kinds {
        miss "cluster $cluster lacks [llength $names] $kind: [join $names]"
    }
}

set share         [expr {$cells ? 100.0 * $spares / $cells : 0.0}]
set share_no_ties [expr {$cells ? 100.0 * ($spares - $spare_ties) / $cells : 0.0}]
puts "\nShare of the $cells standard cells"
puts [format "%-26s %8s %8s" "" cells share]
puts [format "%-26s %8d %7.2f%%" "spare cells with ties" $spares $share]
puts [format "%-26s %8d %7.2f%%" "spare cells without ties" [expr {$spares - $spare_ties}] $share_no_ties]
if {$share < $spare_share_min} {
    miss [format "spare share %.2f%% is under %.1f%%" $share $spare_share_min]
}

# ----------------------------------------------------------------------------
# Ties and open outputs
# ----------------------------------------------------------------------------

set cluster_faults [dict create]
set tie_load_counts [dict create]
proc fault {cluster text} {
    miss $text
    dict incr ::cluster_faults $cluster
}

foreach cluster $clusters {
    if {![llength [array names spare $cluster,*]]} continue
    set tie_nets {}
    for {set row 0} {$row < $spare_rows} {incr row} { lappend tie_nets spare_${cluster}_tie_$row }

    # Tie nets: one tie-low driver, spare inputs of the cluster as loads
    set tie_loads 0
    for {set row 0} {$row < $spare_rows} {incr row} {
        set net_name spare_${cluster}_tie_$row
        set tielo spare_${cluster}_tielo_$row
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fault $cluster "net $net_name is missing"
            continue
        }
        lassign [net_pins $net] drivers loads
        foreach driver $drivers {
            if {![string match $tielo/* $driver]} { fault $cluster "$net_name is driven by $driver" }
        }
        if {![llength [lsearch -all -glob $drivers $tielo/*]]} { fault $cluster "$net_name is not driven by $tielo" }
        foreach load $loads {
            set owner [lindex [split $load /] 0]
            if {![regexp "^spare_${cluster}_(.+)\$" $owner -> suffix] || ![dict exists $planned $suffix]
                || [string match tielo_* $suffix]} {
                set cell [$block findInst $owner]
                set what [expr {$cell eq "NULL" ? "" : " ([[$cell getMaster] getName])"}]
                fault $cluster "$net_name feeds $load$what, which is no spare input"
            }
        }
        if {![llength $loads]} { fault $cluster "$net_name has no load" }
        incr tie_loads [llength $loads]
    }

    # Spare pins: outputs open, inputs on one tie net
    dict for {suffix plan} $planned {
        if {![info exists spare($cluster,$suffix)]} continue
        set name spare_${cluster}_$suffix
        set inputs [dict create]
        foreach iterm [$spare($cluster,$suffix) getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name ""
            if {$net ne "NULL"} { set net_name [plain [$net getName]] }
            if {[$iterm isOutputSignal] && [string match tielo_* $suffix]} {
                set tie_net spare_${cluster}_tie_[string range $suffix 6 end]
                if {$net_name ne $tie_net} {
                    fault $cluster "$name output $pin is [expr {$net eq "NULL" ? "open" : "on $net_name"}], not on $tie_net"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                fault $cluster "$name output $pin drives net $net_name"
            } elseif {[$iterm isInputSignal]} {
                dict lappend inputs $net_name $pin
            }
        }
        dict for {net_name pins} $inputs {
            if {$net_name eq ""} {
                fault $cluster "$name has [join $pins] unconnected"
            } elseif {$net_name ni $tie_nets} {
                fault $cluster "$name has [join $pins] on $net_name, no tie net of $cluster"
            }
        }
        set tied {}
        foreach net_name [dict keys $inputs] {
            if {$net_name in $tie_nets} { lappend tied $net_name }
        }
        if {[llength $tied] > 1} {
            fault $cluster "$name has its inputs on several tie nets: [join $tied]"
        }
    }
    dict set tie_load_counts $cluster $tie_loads
}

# The database keeps a DEF FIXED cell as FIRM and a tap as LOCKED; both count
# as fixed.
set statuses [dict create]
set loose {}
foreach name [array names spare] {
    set inst $spare($name)
    dict incr statuses [$inst getPlacementStatus]
    if {![$inst isFixed]} { lappend loose "[plain [$inst getName]] ([$inst getPlacementStatus])" }
}
puts "\nPlacement of the planned spare cells, FIRM and LOCKED being fixed"
dict for {status count} $statuses { puts [format "%-10s %8d" $status $count] }
if {[llength $loose]} {
    miss "spare cells not FIXED: [llength $loose], such as [lindex [lsort $loose] 0]"
}

puts "\nClusters"
puts [format "%-8s %-10s %8s %8s %10s  %-12s %7s" cluster "centre um" cells ties "tie loads" "box um" faults]
set cluster_cell_count [expr {[dict size $planned] - $spare_rows}]
foreach cluster $clusters {
    set cells_found [llength [array names spare $cluster,*]]
    set ties_found  [llength [array names spare $cluster,tielo_*]]
    if {[info exists box($cluster)]} {
        lassign $box($cluster) x0 y0 x1 y1
        set size [format "%.1f x %.1f" [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    } else {
        set size -
    }
    puts [format "%-8s %-10s %4d/%-3d %4d/%-3d %10s  %-12s %7d" $cluster [join [dict get $centres $cluster] {, }] \
        [expr {$cells_found - $ties_found}] $cluster_cell_count $ties_found $spare_rows \
        [expr {[dict exists $tie_load_counts $cluster] ? [dict get $tie_load_counts $cluster] : "-"}] \
        $size [expr {[dict exists $cluster_faults $cluster] ? [dict get $cluster_faults $cluster] : 0}]]
}

# ----------------------------------------------------------------------------
# Reach of the clusters
# ----------------------------------------------------------------------------

set boxes {}
foreach cluster $clusters {
    if {[info exists box($cluster)]} { lappend boxes $cluster {*}$box($cluster) }
}

set reach ""
set catchment [dict create]
if {![llength $boxes]} {
    miss "no spare cluster to measure the reach of"
} else {
    set worst -1
    foreach {x y inst} $logic {
        set best -1
        foreach {cluster x0 y0 x1 y1} $boxes {
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            set d2 [expr {$dx * $dx + $dy * $dy}]
            if {$best < 0 || $d2 < $best} {
                set best $d2
                set nearest $cluster
            }
        }
        if {![dict exists $catchment $nearest]} { dict set catchment $nearest [list 0 -1 ""] }
        lassign [dict get $catchment $nearest] count far far_inst
        if {$best > $far} {
            set far $best
            set far_inst $inst
        }
        dict set catchment $nearest [list [incr count] $far $far_inst]
        if {$best > $worst} {
            set worst $best
            set worst_inst $inst
            set worst_cluster $nearest
        }
    }

    puts "\nReach of each cluster over the [expr {[llength $logic] / 3}] logic cells nearest to it"
    puts [format "%-8s %8s %10s  %s" cluster cells "reach um" "farthest cell"]
    foreach cluster $clusters {
        if {![dict exists $catchment $cluster]} continue
        lassign [dict get $catchment $cluster] count far far_inst
        puts [format "%-8s %8d %10.2f  %s" $cluster $count [expr {sqrt($far) / $dbu}] [plain [$far_inst getName]]]
    }
    if {$worst >= 0} {
        set reach [expr {sqrt($worst) / $dbu}]
        set worst_name [plain [$worst_inst getName]]
        puts [format "\nFarthest logic cell: %s (%s), %.2f um from cluster %s" \
            $worst_name [[$worst_inst getMaster] getName] $reach $worst_cluster]
        if {$reach > $spare_reach} {
            miss [format "%s is %.2f um from the nearest cluster, over %.1f um" $worst_name $reach $spare_reach]
        }
    } else {
        miss "the layout has no logic cell"
    }
}

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

set expected ""
set rtl $root/rtl/lka_control.sv
if {[catch {set channel [open $rtl]} message]} {
    miss "cannot read $rtl"
} else {
    set text [read $channel]
    close $channel
    if {[regexp {localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'h([0-9A-Fa-f_]+)\s*;} $text -> hex]} {
        scan [string map {_ {}} $hex] %x expected
    } else {
        miss "no 8-bit REVISION in rtl/lka_control.sv"
    }
}

puts "\nRevision bits"
puts [format "%-4s %-40s %-40s %6s %12s" bit "u_tie0 output net (loads)" "u_tie1 output net (loads)" value "distance um"]
set revision_faults {}
set byte 0
set byte_known 1
for {set bit 0} {$bit < 8} {incr bit} {
    set columns {}
    set driving {}
    foreach tie {0 1} {
        set prefix "u_control.gen_revision\[$bit\].u_tie$tie"
        if {![info exists revision($bit,$tie)]} {
            lappend columns missing
            lappend revision_faults "$prefix is missing"
            continue
        }
        set inst $revision($bit,$tie)
        set master_name [[$inst getMaster] getName]
        if {$master_name ne [dict get $revision_masters $tie]} {
            lappend revision_faults "$prefix is $master_name, not [dict get $revision_masters $tie]"
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} {
            lappend columns open
            continue
        }
        set loads [llength [lindex [net_pins $net] 1]]
        lappend columns "[plain [$net getName]] ($loads)"
        if {$loads} { lappend driving $tie }
    }

    if {[info exists revision($bit,0)] && [info exists revision($bit,1)]} {
        set low  [$revision($bit,0) getBBox]
        set high [$revision($bit,1) getBBox]
        set distance [expr {hypot(([$low xMin] + [$low xMax] - [$high xMin] - [$high xMax]) / 2.0,
                                  ([$low yMin] + [$low yMax] - [$high yMin] - [$high yMax]) / 2.0) / $dbu}]
        set distance_text [format %.2f $distance]
        if {$distance > $revision_distance_max} {
            lappend revision_faults [format "revision bit %d: the tie cells are %.2f um apart, over %.1f um" $bit $distance $revision_distance_max]
        }
    } else {
        set distance_text -
    }

    if {[llength $driving] == 1} {
        set value [lindex $driving 0]
        set byte [expr {$byte | ($value << $bit)}]
    } else {
        set value ?
        set byte_known 0
        lappend revision_faults "revision bit $bit: [expr {[llength $driving] ? "both tie cells drive" : "neither tie cell drives"}] a load"
    }
    puts [format "%-4d %-40s %-40s %6s %12s" $bit {*}$columns $value $distance_text]
}
foreach text $revision_faults { miss $text }

# Format the bytes outside expr, which would turn 0x01 back into 1
set revision_text none
set expected_text none
if {$byte_known} { set revision_text [format 0x%02x $byte] }
if {$expected ne ""} { set expected_text [format 0x%02x $expected] }
puts "\nRevision found $revision_text, RTL $expected_text"
if {$byte_known && $expected ne "" && $byte != $expected} {
    miss "revision $revision_text differs from the RTL's $expected_text"
}

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

puts ""
puts "FIGURE spare_cells $spares"
puts [format "FIGURE spare_share_pct %.2f" $share]
puts [format "FIGURE spare_share_no_ties_pct %.2f" $share_no_ties]
puts "FIGURE spare_reach_um [if {$reach eq ""} {list none} {format %.2f $reach}]"
puts "FIGURE revision $revision_text"

if {$misses} {
    puts "FAIL: $misses [expr {$misses == 1 ? "miss" : "misses"}]"
    exit 1
}
puts [format "PASS: %d spare clusters complete, tied and fixed, %.2f%% of cells, reach %.2f um, revision %s" \
    [llength $clusters] $share $reach $revision_text]
