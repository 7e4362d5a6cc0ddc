# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock insertion delay, skew and utilization at one corner
# ----------------------------------------------------------------------------

# Environment: LKA_DB (final .odb or a .def), LKA_SPEF (its parasitics),
# LKA_CORNER (SS or FF). One session times one corner, because the timer
# gives a pin's arrival as the worst over every corner it holds.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/floorplan_plan.tcl

set corner $::env(LKA_CORNER)

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

source $root/scripts/read_final.tcl
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(LKA_SPEF)

set block [ord::get_db_block]
set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

# ----------------------------------------------------------------------------
# Parasitics of the clock network
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string match " *" $line]} { lappend unannotated [string trim $line] }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Nets from a register's clock pin back to the port, through gates, buffers
# and inverters
proc clock_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL" && ![info exists ::seen([$net getName])]} {
        set ::seen([$net getName]) 1
        lappend nets $net
        if {[llength [$net getBTerms]]} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Insertion delay and skew by clock
# ----------------------------------------------------------------------------

set tag [string tolower $corner]
puts "\nClock insertion delay at $corner, rising edge at register clock pins, no OCV derate (ps)"
puts [format "%-10s %8s %10s %10s %10s %10s %10s" clock sinks min mean max skew "bare nets"]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set sinks [all_registers -clock $name -clock_pins]
    if {![llength $sinks]} {
        miss "$name reaches no register"
        continue
    }

    set low Inf
    set high -Inf
    set sum 0.0
    set bare 0
    set untimed 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr untimed
            continue
        }
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set sum  [expr {$sum + $arrival}]

        set pin_name [get_full_name $pin]
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 $split-1]]
        foreach net [clock_nets [$inst findITerm [string range $pin_name $split+1 end]]] {
            set driver [driver_of $net]
            set source [expr {$driver eq "" ? [$net getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
            if {$source in $unannotated} {
                incr bare
                lappend ::bare_nets [$net getName]
            }
        }
    }
    set timed [expr {[llength $sinks] - $untimed}]
    if {$untimed} { miss "$name: $untimed register clock pins have no clock arrival" }
    if {$bare} { miss "$name: $bare clock nets have no parasitics, such as [lindex $::bare_nets 0]" }
    if {!$timed} continue

    set mean [expr {$sum / $timed}]
    set skew [expr {$high - $low}]
    puts [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f %10d" $name [llength $sinks] $low $mean $high $skew $bare]
    lappend figures "${name}_insertion_min_ps_$tag" [format %.1f $low]
    lappend figures "${name}_insertion_mean_ps_$tag" [format %.1f $mean]
    lappend figures "${name}_insertion_max_ps_$tag" [format %.1f $high]
    lappend figures "${name}_skew_ps_$tag" [format %.1f $skew]
}

puts "\nWorst skew between registers joined by a path, with uncertainty and CRPR"
report_clock_skew [expr {$corner eq "FF" ? "-hold" : "-setup"}] -digits 1

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core less the keep-out, as the core was sized
set core [$block getCoreArea]
set die  [$block getDieArea]
set dbu  [$block getDbUnitsPerMicron]
set keepout_x [expr {[$die xMax] / double($dbu) - $keepout_size}]
set keepout_in_core [expr {max(0.0, [$core xMax] / double($dbu) - $keepout_x) * \
                           max(0.0, $keepout_size - [$core yMin] / double($dbu))}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match DECAP* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_in_core}]
if {$free_area > 0} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
    puts [format "\nUtilization %.1f%%: cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2" \
        $utilization $cell_area $macro_area $free_area]
    lappend figures utilization_pct [format %.2f $utilization]
} else {
    miss "the layout has no core area outside the keep-out"
}

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

puts ""
foreach {name value} $figures {
    puts "FIGURE $name $value"
}
if {$misses} {
    puts "FAIL: $misses [expr {$misses == 1 ? "miss" : "misses"}] at $corner"
    exit 1
}
puts "PASS: insertion delay and skew of every clock measured at $corner on annotated clock nets"
