# ----------------------------------------------------------------------------
# power_split.tcl
# Cell power of each run by clock domain and by kind, at SS
# ----------------------------------------------------------------------------

# Environment as power_ratio.tcl: LKA_DB, LKA_SPEF, LKA_ACTIVITY (idle.saif,
# quarter.saif and workload.saif, the windows of make power-ratio) and
# LKA_SCOPE. Prints one table a run, the quarter and idle shares of each
# domain against full load, and each root gate's share of clock edges.
#
# Domains. The clock nets are traced from clk_core and clk_fab through
# buffers, inverters and clock gates. Each root gate opens a domain, which
# holds the gates, buffers, registers and macros below it; registers on the
# free clocks form the two ungated domains, and the buffers above the root
# gates the root tree. Combinational cells, which carry no hierarchy in the
# netlist, are charged to the domain whose registers, macros or ports they
# feed, the nearest first (a backward search from every data input at once).
#
# Kinds. clock gates and clock buffers (internal and switching power of
# the tree), flop clock pins (a register's internal power with the
# activity of every other pin set to zero), flop data (the rest of a
# register's internal power and the switching of its outputs),
# combinational (internal and switching) and leakage (every cell). Macros
# are left out, as in power_ratio.tcl.

set root [file dirname [file dirname [file normalize [info script]]]]
set corner SS
source $root/scripts/read_final.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LKA_SPEF)

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set failures 0

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# Names as the timer gives them: the database escapes brackets
proc oname {object} {
    return [string map {\\ ""} [$object getName]]
}

proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match ICG* $name]} { return gate }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return physical }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK"} { return register }
    }
    return logic
}

array set kind {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set mname [$master getName]
    if {![info exists master_kinds($mname)]} { set master_kinds($mname) [master_kind $master] }
    set kind([oname $inst]) $master_kinds($mname)
}

# ----------------------------------------------------------------------------
# Clock domains, traced from the clock ports
# ----------------------------------------------------------------------------

proc is_root_gate {name} {
    return [regexp {^(u_icg_(input|intra|decide|fitter|predictor|output|bist)\.u_cell|gen_lane\[\d\]\.u_icg\.u_cell)$} $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

array set domain {}
array set tree {}
set clock_pins {}
set roots {}
foreach {port start} {clk_core "ungated core" clk_fab "ungated fabric"} {
    set queue [list [list [$block findNet $port] $start 1 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net dom above_roots leaf
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [oname $inst]
            set pin [[$iterm getMTerm] getName]
            switch $kind($name) {
                gate {
                    if {$pin ne "CLK"} continue
                    if {[is_root_gate $name]} {
                        regsub {\.u_cell$} $name {} label
                        regsub {^u_icg_} $label {} label
                        regsub {\.u_icg$} $label {} label
                        set next $label
                        lappend roots $name $label
                        set tree($name) "root gate"
                        set below_leaf 0
                    } else {
                        set next $dom
                        set tree($name) "leaf gate"
                        set below_leaf 1
                        incr leaf_gates($dom)
                    }
                    set domain($name) $next
                    lappend queue [list [output_net $inst] $next 0 $below_leaf]
                }
                logic {
                    set domain($name) [expr {$above_roots && $dom ne "ungated fabric" ? "root tree" : $dom}]
                    set tree($name) buffer
                    lappend queue [list [output_net $inst] $dom $above_roots $leaf]
                }
                register - macro {
                    if {$pin eq "CLK" || $pin eq "clk"} {
                        set domain($name) $dom
                        if {$kind($name) eq "register"} {
                            incr registers($dom)
                            if {$leaf} { incr leaf_registers($dom); set behind_leaf($name) 1 }
                        }
                        lappend clock_pins [$iterm getName]
                    }
                }
            }
        }
    }
}

# Combinational cells: backward from each register's, macro's and output
# port's data inputs, one level at a time for all domains at once
set frontier {}
foreach inst [$block getInsts] {
    set name [oname $inst]
    if {$kind($name) ni {register macro} || ![info exists domain($name)]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK clk}} continue
        lappend frontier [list [$iterm getNet] $domain($name)]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend frontier [list [$bterm getNet] "ungated core"] }
}
array set visited {}
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net dom
        set id [$net getId]
        if {[info exists visited($id)]} continue
        set visited($id) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [oname $inst]
            if {$kind($name) ne "logic" || [info exists domain($name)]} continue
            set domain($name) $dom
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [list [$input getNet] $dom]
                }
            }
        }
    }
    set frontier $next
}

set unassigned 0
foreach name [array names kind] {
    if {$kind($name) in {logic register gate} && ![info exists domain($name)]} {
        set domain($name) "unassigned"
        incr unassigned
    }
}
puts "domains: [expr {[llength $roots] / 2}] root gates, $unassigned logic cells charged to no domain"
puts "\nRegisters and leaf gates in each domain"
puts [format "%-16s %9s %9s %9s" domain registers "behind leaf" "leaf gates"]
foreach dom [lsort [array names registers]] {
    puts [format "%-16s %9d %9d %9d" $dom $registers($dom) \
        [expr {[info exists leaf_registers($dom)] ? $leaf_registers($dom) : 0}] \
        [expr {[info exists leaf_gates($dom)] ? $leaf_gates($dom) : 0}]]
}
if {[llength $roots] != 22} {
    puts "FAIL expected 11 root gates on the clock tree, found [expr {[llength $roots] / 2}]"
    incr failures
}

# Non-clock pins of the registers, whose activity is zeroed for the clock
# pins' share
set data_pins {}
foreach name [array names kind] {
    if {$kind($name) ne "register"} continue
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        if {[get_property $pin lib_pin_name] ni {CLK VDD VSS}} { lappend data_pins $pin }
    }
}

# ----------------------------------------------------------------------------
# Power by domain and kind
# ----------------------------------------------------------------------------

set kinds {tree clockpins flopdata logic leakage}
proc add {run dom what watts} {
    global sums
    if {![info exists sums($run,$dom,$what)]} { set sums($run,$dom,$what) 0.0 }
    set sums($run,$dom,$what) [expr {$sums($run,$dom,$what) + $watts}]
}

set order {}
foreach {gate label} $roots { lappend order $label }
set order [concat [lsort $order] {"ungated core" "ungated fabric" "root tree" "physical" "unassigned"}]

proc run_power {run} {
    global block kind domain tree scene data_pins behind_leaf
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set k $kind($name)
        if {$k eq "macro"} continue
        set dom [expr {$k eq "physical" ? "physical" : $domain($name)}]
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        add $run $dom leakage $leakage
        if {[info exists tree($name)]} {
            add $run $dom tree [expr {$internal + $switching}]
        } elseif {$k eq "register"} {
            add $run $dom flopdata [expr {$internal + $switching}]
            set register_internal($name) $internal
        } else {
            add $run $dom logic [expr {$internal + $switching}]
        }
    }
    # The same registers with every pin but the clock still
    set_power_activity -pins $data_pins -activity 0 -duty 0.5
    foreach name [array names register_internal] {
        set internal [lindex [sta::instance_power [get_cells $name] $scene] 0]
        add $run $domain($name) clockpins $internal
        if {![info exists behind_leaf($name)]} { add $run $domain($name) rootpins $internal }
        add $run $domain($name) flopdata [expr {-$internal}]
    }
}

foreach run {idle quarter workload} {
    set file [file join $::env(LKA_ACTIVITY) $run.saif]
    if {![file exists $file]} {
        puts "FAIL no activity for the $run run ($file)"
        incr failures
        continue
    }
    read_saif -scope $::env(LKA_SCOPE) $file
    set groups [sta::design_power $scene]
    set cell_total($run) [expr {1e3 * ([lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23])}]
    run_power $run

    puts "\nCell power at SS in the $run run (uW)"
    puts [format "%-16s %9s %9s %9s %9s %9s %9s" domain "gates+buf" "flop clk" "flop data" logic leakage total]
    set all 0.0
    foreach column $kinds { set column_sum($column) 0.0 }
    foreach dom $order {
        set row {}
        set sum 0.0
        foreach column $kinds {
            set value [expr {[info exists sums($run,$dom,$column)] ? 1e6 * $sums($run,$dom,$column) : 0.0}]
            lappend row [format %9.1f $value]
            set sum [expr {$sum + $value}]
            set column_sum($column) [expr {$column_sum($column) + $value}]
        }
        set domain_total($run,$dom) $sum
        set all [expr {$all + $sum}]
        puts [format "%-16s %s %9.1f" $dom [join $row " "] $sum]
    }
    puts [format "%-16s %s %9.1f" all [join [lmap c $kinds {format %9.1f $column_sum($c)}] " "] $all]
    puts [format "timer's cell total %.1f uW" [expr {1e3 * $cell_total($run)}]]
    if {abs($all - 1e3 * $cell_total($run)) > 0.001 * 1e3 * $cell_total($run)} {
        puts "FAIL the split does not add up to the timer's cell power"
        incr failures
    }
    lappend figures "${run}_split_uw" [format %.1f $all]
    # back to the run's own activity for the root gates' edges
    read_saif -scope $::env(LKA_SCOPE) $file
    foreach {gate label} $roots {
        set passed [lindex [get_property [get_pins $gate/GCLK] activity] 0]
        set offered [lindex [get_property [get_pins $gate/CLK] activity] 0]
        set edges($label,$run) [expr {$offered > 0 ? 100.0 * $passed / $offered : 0.0}]
    }
}

if {[info exists domain_total(workload,intra)]} {
    puts "\nShare of each domain's full-load power, and root gates' share of edges passed"
    puts [format "%-16s %9s %9s %9s %9s %9s %9s %9s" domain "full uW" "quarter" "idle" "edges q" "edges w" "edges i" "rootpin q"]
    foreach dom $order {
        set full $domain_total(workload,$dom)
        set q [expr {$full > 0 ? 100.0 * $domain_total(quarter,$dom) / $full : 0.0}]
        set i [expr {$full > 0 ? 100.0 * $domain_total(idle,$dom) / $full : 0.0}]
        set e [lmap r {quarter workload idle} {expr {[info exists edges($dom,$r)] ? [format %8.1f%% $edges($dom,$r)] : [format %9s -]}}]
        set rp [expr {[info exists sums(quarter,$dom,rootpins)] ? 1e6 * $sums(quarter,$dom,rootpins) : 0.0}]
        puts [format "%-16s %9.1f %8.1f%% %8.1f%% %s %9.1f" $dom $full $q $i [join $e " "] $rp]
    }
}
puts ""
foreach {name value} $figures { puts "FIGURE $name $value" }
if {$failures} {
    puts "FAIL: $failures"
    exit 1
}
puts "PASS: the split adds up to the timer's cell power in every run"
