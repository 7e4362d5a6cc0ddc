# ----------------------------------------------------------------------------
# power_ratio.tcl
# Idle and quarter-load cell power against full load
# ----------------------------------------------------------------------------

# Environment: LKA_DB (final .odb or a .def), LKA_SPEF (its parasitics),
# LKA_ACTIVITY (folder with idle.saif, quarter.saif and workload.saif) and
# LKA_SCOPE (the design's instance in those files)
set idle_limit_pct    15.0
set quarter_limit_pct 40.0
set annotated_min_pct 95.0

set root [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics at SS
# ----------------------------------------------------------------------------

set corner SS
source $root/scripts/read_final.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LKA_SPEF)

set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

# Standard-cell power leaves out the macros and pads. The groups come in the
# timer's order: total, sequential, combinational, clock, macro and pad, each
# as internal, switching, leakage and total, in watts.
proc cell_power {} {
    set groups [sta::design_power [sta::cmd_scene]]
    set total   [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
    set leakage [expr {[lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22]}]
    return [lmap watts [list $total [lindex $groups 7] [lindex $groups 11] [lindex $groups 15] \
                            $leakage [lindex $groups 19]] {expr {1e3 * $watts}}]
}

# Pins with an activity of their own, from any source, against all pins
proc annotated_pct {} {
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    set pins 0
    set unannotated 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} continue
        incr pins $count
        if {$source eq "unannotated"} { set unannotated $count }
    }
    return [expr {$pins ? 100.0 * ($pins - $unannotated) / $pins : 0.0}]
}

puts "\nStandard-cell power at SS (mW)"
puts [format "%-10s %10s %10s %10s %10s %10s %10s %10s" run cells sequential combin clock leakage macros annotated]
foreach run {idle quarter workload} {
    set file [file join $::env(LKA_ACTIVITY) $run.saif]
    if {![file exists $file]} {
        miss "no activity for the $run run ($file)"
        continue
    }
    read_saif -scope $::env(LKA_SCOPE) $file
    lassign [cell_power] cells sequential combinational clock leakage macros
    set annotated [annotated_pct]
    set power($run) $cells
    puts [format "%-10s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %9.1f%%" $run $cells $sequential \
        $combinational $clock $leakage $macros $annotated]
    lappend figures "${run}_cell_power_mw" [format %.3f $cells]

    # Root gates: transitions passed to the unit against those at the gate
    foreach pin [get_pins -quiet {u_icg_*.u_cell/GCLK gen_lane*.u_icg.u_cell/GCLK}] {
        set gate [file dirname [get_full_name $pin]]
        set passed [lindex [get_property $pin activity] 0]
        set offered [lindex [get_property [get_pins $gate/CLK] activity] 0]
        dict set gate_open $gate $run [expr {$offered > 0 ? 100.0 * $passed / $offered : 0.0}]
    }
    if {$annotated < $annotated_min_pct} {
        miss [format "%s: activity for %.1f%% of pins, under %.0f%%" $run $annotated $annotated_min_pct]
    }
}

# The whole workload run, drain and held frames included, as sign-off's power
# check simulates it. It is shown beside the window at load and not judged.
set file [file join $::env(LKA_ACTIVITY) workload.from_reset.saif]
if {[file exists $file]} {
    read_saif -scope $::env(LKA_SCOPE) $file
    lassign [cell_power] cells sequential combinational clock leakage macros
    puts [format "%-10s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %9.1f%%" "whole run" $cells $sequential \
        $combinational $clock $leakage $macros [annotated_pct]]
    lappend figures whole_run_cell_power_mw [format %.3f $cells]
} else {
    puts "whole run: no activity file, not shown"
}

puts "\nRoot gates open, share of clock edges passed"
puts [format "%-28s %10s %10s %10s" gate idle quarter workload]
if {[info exists gate_open]} {
    dict for {gate runs} $gate_open {
        puts [format "%-28s %9.1f%% %9.1f%% %9.1f%%" $gate {*}[lmap run {idle quarter workload} {
            expr {[dict exists $runs $run] ? [dict get $runs $run] : 0.0}
        }]]
    }
}

# ----------------------------------------------------------------------------
# Ratios and verdict
# ----------------------------------------------------------------------------

if {[info exists power(workload)] && $power(workload) > 0} {
    foreach {run limit} [list idle $idle_limit_pct quarter $quarter_limit_pct] {
        if {![info exists power($run)]} continue
        set share [expr {100.0 * $power($run) / $power(workload)}]
        lappend figures "${run}_power_share_pct" [format %.2f $share]
        if {$share > $limit} {
            miss [format "%s power is %.1f%% of full load, over %.0f%%" $run $share $limit]
        }
    }
} else {
    miss "no full-load power to compare with"
}

puts ""
foreach {name value} $figures {
    puts "FIGURE $name $value"
}
if {$misses} {
    puts "FAIL: $misses [expr {$misses == 1 ? "miss" : "misses"}]"
    exit 1
}
puts [format "PASS: idle and quarter-load cell power within %.0f%% and %.0f%% of full load" \
    $idle_limit_pct $quarter_limit_pct]
