# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# The clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[llength [signal_inputs $cell]] == 1} {
            set net [[lindex [signal_inputs $cell] 0] getNet]
        } else {
            break
        }
    }
    return ""
}

# A chain must not end on a flop whose data comes, within a few gates, from
# a port or from another domain, such as a synchronizer's first stage
proc may_end_chain {inst clock} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { return 0 }
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[$master isBlock]} { return 0 }
            if {[$master isSequential]} {
                if {[clock_port $cell] ne $clock} { return 0 }
                continue
            }
            foreach iterm [signal_inputs $cell] { lappend next [$iterm getNet] }
        }
        set nets $next
    }
    return 1
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set flops [dict create]
# Spare flops have their clock tied off and stay out of the chains
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend flops [clock_port $inst] [list $x $y $inst]
}
foreach clock [dict keys $flops] {
    if {$clock ni [dict keys $scan_chains]} {
        utl::error FLW 921 "[llength [dict get $flops $clock]] scan flops on '$clock', which has no chains"
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A domain's flops are cut into as many vertical strips of equal count as it
# has chains. Each chain climbs the west half of its strip and comes back
# down the east half, so that it starts and ends near the south edge, where
# the scan pins are.
set chains {}
dict for {clock count} $scan_chains {
    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set total [llength $members]
    for {set strip 0} {$strip < $count} {incr strip} {
        set part [lrange $members [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
        set half [expr {[llength $part] / 2}]
        set up   [lsort -integer -index 1 [lrange $part 0 $half-1]]
        set down [lsort -integer -index 1 -decreasing [lrange $part $half end]]
        set chain [lmap entry [concat $up $down] { lindex $entry 2 }]

        # The nearest flop that may end a chain goes to the tail
        for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
            if {[may_end_chain [lindex $chain $at] $clock]} break
        }
        if {$at < 0} { utl::error FLW 922 "no flop on $clock may end a chain" }
        set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
        lappend chains [list $clock $chain]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm test_scan_en] getNet]
set index 0
foreach entry $chains {
    lassign $entry clock chain

    # Scan input to the head, then each QN to the next SI
    set port [$block findBTerm "test_scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "test_scan_in\[$index\]"]
        $port connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set tail $net

    # test_scan_out is the AND of test_scan_en and the tail. Where synthesis
    # kept that gate, its tied input takes the tail. Where it folded the gate
    # into a constant, the constant's driver goes and a new gate drives the
    # port.
    set out_net [[$block findBTerm "test_scan_out\[$index\]"] getNet]
    set driver [driver_of $out_net]
    set tied {}
    if {$driver ne "" && [string match AND2* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        set tied [lmap pin {A B} {
            expr {[[$gate findITerm $pin] getNet] ne $scan_enable ? [$gate findITerm $pin] : [continue]}
        }]
    }
    if {[llength $tied] == 1} {
        [lindex $tied 0] disconnect
        [lindex $tied 0] connect $tail
    } else {
        if {$driver ne ""} {
            set old [$driver getInst]
            set feed [[lindex [signal_inputs $old] 0] getNet]
            odb::dbInst_destroy $old
            if {$feed ne "NULL" && [llength [$feed getITerms]] == 1} {
                set tie [[driver_of $feed] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $feed
            }
        }
        set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate\[$index\]"]
        [$gate findITerm A] connect $scan_enable
        [$gate findITerm B] connect $tail
        [$gate findITerm Y] connect $out_net
        $gate setLocation {*}[[lindex $chain end] getLocation]
        $gate setPlacementStatus PLACED
    }

    set head [lindex $chain 0]
    set end  [lindex $chain end]
    puts [format "scan: chain %d on %s, %d flops, from %s to %s" \
        $index $clock [llength $chain] [$head getName] [$end getName]]
    incr index
}
