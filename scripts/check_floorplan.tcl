# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------

# Environment: LKA_DEF, the placed layout. Each figure is printed with "ok"
# or "MISS"; any miss ends the run with exit code 1.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/floorplan_plan.tcl
source $root/flow/bumps.tcl

source $root/scripts/read_layout.tcl
read_layout $::env(LKA_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set misses 0

proc result {ok label figure} {
    puts [format "%-4s  %-34s %s" [expr {$ok ? "ok" : "MISS"}] $label $figure]
    if {!$ok} { incr ::misses }
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc overlaps {box rect} {
    lassign $rect x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc covers {box rect} {
    lassign $rect x0 y0 x1 y1
    expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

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

proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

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

set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
# The core is the die less the floorplan's margin. The rows' extent is not
# used: where the memory column and the keep-out fill the east edge from
# bottom to top, no row reaches it.
set margin [ord::microns_to_dbu $core_margin]
set core_x0 [expr {[$die xMin] + $margin}]
set core_y0 [expr {[$die yMin] + $margin}]
set core_x1 [expr {[$die xMax] - $margin}]
set core_y1 [expr {[$die yMax] - $margin}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $aspect_ratio) <= 0.02}] "core aspect ratio" \
    [format "%.3f (%.1f x %.1f um, target %.2f)" $aspect $core_width $core_height $aspect_ratio]

# The rows span that core: they reach its west, south and north edges and
# stay within its east edge, which the memory column may keep them from
set rows [$block getCoreArea]
result [expr {[$rows xMin] == $core_x0 && [$rows yMin] == $core_y0 && [$rows yMax] == $core_y1 &&
              [$rows xMax] <= $core_x1}] "rows within the core" \
    [format "rows %.3f to %.3f x %.3f to %.3f um, core %.3f to %.3f x %.3f to %.3f um" \
        [um [$rows xMin]] [um [$rows xMax]] [um [$rows yMin]] [um [$rows yMax]] \
        [um $core_x0] [um $core_x1] [um $core_y0] [um $core_y1]]

set keepout [lmap value [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size] {ord::microns_to_dbu $value}]
lassign $keepout kx0 ky0 kx1 ky1
set keepout_in_core [expr {max(0, [um $core_x1] - [um $kx0]) * max(0, [um $ky1] - [um $core_y0])}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {$core_width * $core_height - $keepout_in_core}]
set placed_utilization [expr {($cell_area + $macro_area) / $free_area}]

# The core was sized at the target before repair; port buffers, ties and
# repair may add up to nine points, beyond which the core is too small
result [expr {$placed_utilization >= $utilization && $placed_utilization <= $utilization + 0.09}] \
    "utilization of the placed cells" \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, free core %.0f um2, sized at %.0f%%)" \
        [expr {100 * $placed_utilization}] $cell_area $macro_area $free_area [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} { set blocked 1 }
}
result $blocked "keep-out placement blockage" [format "%.0f x %.0f um at the south-east corner" $keepout_size $keepout_size]

set open_layers {}
foreach layer_name $all_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [covers $box $keepout]} { set found 1 }
    }
    if {!$found} { lappend open_layers $layer_name }
}
result [expr {![llength $open_layers]}] "keep-out routing obstructions" \
    [expr {[llength $open_layers] ? "open on [join $open_layers {, }]" : "all of [join $all_layers {, }]"}]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} { lappend intruders "row [$row getName]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $keepout]} { lappend intruders "[$net getName] wire" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box $keepout]} { lappend intruders "pin [$bterm getName]" }
        }
    }
}
set intruders [lsort -unique $intruders]
result [expr {![llength $intruders]}] "cells, rows, wires, pins in keep-out" \
    "[llength $intruders] [lrange $intruders 0 4]"

# The committed feed points are those of this die's bumps
set expected [bump_feeds [bump_sites $die_width $die_height $keepout_size]]
set committed [dict create]
set config [open $root/signoff/lka.toml]
set net ""
while {[gets $config line] >= 0} {
    if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
    if {$net ne "" && [regexp {\["(\w+)", ([\d.]+), ([\d.]+)\]} $line -> layer x y]} {
        dict lappend committed $net [list $layer [format %.1f $x] [format %.1f $y]]
    }
    if {[string trim $line] eq "\]"} { set net "" }
}
close $config
set agree 1
foreach net {VDD VSS} {
    set want [lsort [lmap point [dict get $expected $net] {
        lassign $point layer x y
        list $layer [format %.1f $x] [format %.1f $y]
    }]]
    set have [expr {[dict exists $committed $net] ? [lsort [dict get $committed $net]] : {}}]
    if {$want ne $have} { set agree 0 }
}
set bumps [bump_sites $die_width $die_height $keepout_size]
set vdd [llength [lsearch -all -index 0 $bumps VDD]]
set vss [llength [lsearch -all -index 0 $bumps VSS]]
result $agree "sign-off feed points" "$vdd VDD and $vss VSS bumps, none in the keep-out"

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

proc edge_of {box} {
    global die
    set distances [list \
        left   [expr {[$box xMin] - [$die xMin]}] \
        right  [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] \
        top    [expr {[$die yMax] - [$box yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    return $nearest
}

set wrong {}
set counted 0
dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} continue
            incr counted
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[edge_of $box] ne $edge} { lappend wrong "$name on [edge_of $box]" }
                }
            }
        }
    }
}
set signal_ports [llength [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]]
result [expr {$counted == $signal_ports && ![llength $wrong]}] "pins by edge" \
    "$counted of $signal_ports ports planned, [llength $wrong] on a wrong edge [lrange $wrong 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

foreach {name x y orient} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        result 0 "macro $name" "not in the layout"
        continue
    }
    set box [$inst getBBox]

    # Side of the macro's pins, and side of the logic on its nets
    set pin_x {}
    set logic_x {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || $net eq "NULL"} continue

        # The clock reaches the whole unit and says nothing of the pin side
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} continue
        set pin_box [$iterm getBBox]
        lappend pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set other_box [[$other getInst] getBBox]
            lappend logic_x [um [expr {([$other_box xMin] + [$other_box xMax]) / 2}]]
        }
    }
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {![llength $pin_x]} {
        result 0 "macro [string range $name 0 31]" "no signal pin connected"
        continue
    }
    set mean_pin [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set mean_logic [expr {[llength $logic_x] ? [tcl::mathop::+ {*}$logic_x] / [llength $logic_x] : $centre}]
    set pins_face [expr {$mean_pin < $centre ? "west" : "east"}]
    set logic_side [expr {$mean_logic < $centre ? "west" : "east"}]
    set want_face [expr {$orient eq "MY" ? "east" : "west"}]

    set ok [expr {[$inst getOrient] eq $orient && $pins_face eq $want_face && $logic_side eq $pins_face}]
    result $ok "macro [string range $name 0 31]" \
        [format "%s at (%.1f, %.1f), pins face %s, logic %s of it" [$inst getOrient] \
            [um [$box xMin]] [um [$box yMin]] $pins_face $logic_side]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The SI loads of a net, also behind the buffer trees that repair builds
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {![[$inst getMaster] isSequential] && [llength [signal_inputs $inst]] == 1} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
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

set chain_clocks {}
dict for {clock count} $scan_chains {
    lappend chain_clocks {*}[lrepeat $count $clock]
}

# Spare flops have their clock tied off and belong on no chain
set all_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr all_flops
    }
}

set stitched [dict create]
set lengths [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set want_clock [lindex $chain_clocks $index]
    set port [$block findBTerm "test_scan_in\[$index\]"]
    set loads [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [scan_loads [$port getNet]]}]
    set chain {}
    set clocks {}
    set faults {}
    while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        if {[dict exists $stitched [$inst getName]]} {
            lappend faults "[$inst getName] twice"
            break
        }
        dict set stitched [$inst getName] 1
        lappend chain $inst
        lappend clocks [clock_port $inst]
        set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {[llength $loads] > 1} { lappend faults "fans out to [llength $loads] scan inputs" }

    # The tail reaches test_scan_out through an AND with test_scan_en
    set tail_ok 0
    set out [$block findBTerm "test_scan_out\[$index\]"]
    if {[llength $chain] && $out ne "NULL" && [$out getNet] ne "NULL"} {
        set gate_net [$out getNet]
        set driver [driver_of $gate_net]
        while {$driver ne "" && [llength [signal_inputs [$driver getInst]]] == 1} {
            set driver [driver_of [[lindex [signal_inputs [$driver getInst]] 0] getNet]]
        }
        if {$driver ne "" && [string match AND2* [[[$driver getInst] getMaster] getName]]} {
            set tail_net [[[lindex $chain end] findITerm QN] getNet]
            foreach input [signal_inputs [$driver getInst]] {
                set net [$input getNet]
                for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
                    if {$net eq $tail_net} { set tail_ok 1 }
                    set up [driver_of $net]
                    if {$up eq "" || [llength [signal_inputs [$up getInst]]] != 1} break
                    set net [[lindex [signal_inputs [$up getInst]] 0] getNet]
                }
            }
        }
    }
    if {!$tail_ok} { lappend faults "tail does not reach test_scan_out\[$index\]" }

    set foreign [llength [lsearch -all -not -exact $clocks $want_clock]]
    if {$foreign} { lappend faults "$foreign flops off $want_clock" }
    if {[llength $chain] && ![may_end_chain [lindex $chain end] $want_clock]} {
        lappend faults "ends on [[lindex $chain end] getName], which samples a port or another domain"
    }
    dict lappend lengths $want_clock [llength $chain]
    result [expr {[llength $chain] > 0 && ![llength $faults]}] "scan chain $index on $want_clock" \
        "[llength $chain] flops[expr {[llength $faults] ? ", [join $faults {, }]" : {}}]"
}

result [expr {[dict size $stitched] == $all_flops}] "flops on a chain" \
    "[dict size $stitched] of $all_flops, $spare_flops spare flops left out"
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    result [expr {$spread <= 1}] "chain balance on $clock" "lengths [join [lsort -unique $counts] { to }]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set config [open $root/flow/config.mk]
set text [read $config]
close $config
regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> min_layer
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer
result [expr {$min_layer in $signal_layers && $max_layer eq [lindex $signal_layers end]}] \
    "signal routing layers" "$min_layer to $max_layer (signals on [lindex $signal_layers 0] to [lindex $signal_layers end])"

set high_signal {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $signal_layers} { lappend high_signal "pin [$bterm getName] on $layer" }
        }
    }
}
result [expr {![llength $high_signal]}] "pins below the supply layers" "[llength $high_signal] [lrange $high_signal 0 3]"

set strap_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend strap_layers [[$box getTechLayer] getName] }
        }
    }
}
set missing [lmap layer $supply_layers { expr {$layer in $strap_layers ? [continue] : $layer} }]
result [expr {![llength $missing]}] "supply straps" \
    [expr {[llength $missing] ? "none on [join $missing {, }]" : "VDD and VSS on [join $supply_layers {, }]"}]

# ----------------------------------------------------------------------------

puts [expr {$misses ? "check_floorplan: $misses misses" : "check_floorplan: all targets met"}]
exit [expr {$misses ? 1 : 0}]
