# ----------------------------------------------------------------------------
# clock_gating.tcl
# Gated flop share and root clock gates by unit
# ----------------------------------------------------------------------------

# Environment: LKA_DB, the final database (.odb) or a layout (.def)
set gated_limit_pct 95.0

source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(LKA_DB)
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock port and the gates behind a clock pin, nearest gate first. The
# walk passes gates, buffers and inverters, and stops at anything else.
proc clock_path {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gates] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[is_gate $cell]} {
            lappend gates [plain [$cell getName]]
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
    return [list "" $gates]
}

# Units of the specification and their root gates. Control keeps its state
# machine and the gate enables on the free-running clock, so it has none.
proc unit_of {name} {
    if {[regexp {^(gen_lane\[\d+\]\.u_lane)\.} $name -> unit]} { return $unit }
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
    return top
}

proc root_gate_of {unit} {
    if {[regexp {^gen_lane\[(\d+)\]\.u_lane$} $unit -> lane]} { return "gen_lane\[$lane\].u_icg.u_cell" }
    if {$unit in {u_control top}} { return "" }
    return "u_icg_[string range $unit 2 end].u_cell"
}

set units {u_input u_intra u_decide u_fitter u_predictor u_output u_control u_bist}

# ----------------------------------------------------------------------------
# Clock paths of flops and macros
# ----------------------------------------------------------------------------

set flops 0
set gated 0
set untraced {}
set root_gates [dict create]
set spare_flops 0
set unit_flops [dict create]
set unit_gated [dict create]
set unit_roots [dict create]
set macro_rows {}
set ungated_groups [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
            lassign [clock_path $iterm] port gates
            lappend macro_rows [list $name [[$iterm getMTerm] getName] $port [lindex $gates end]]
            if {$port eq "clk_core"} {
                dict lappend unit_roots [unit_of $name] [lindex $gates end]
            }
        }
        continue
    }
    if {![$master isSequential] || [is_gate $inst]} continue

    # Spare flops have their clock tied off until a metal change uses them
    if {[string match spare_* $name]} {
        incr spare_flops
        continue
    }

    lassign [clock_path [$inst findITerm CLK]] port gates
    incr flops
    set unit [unit_of $name]
    if {$unit ni $units && ![string match gen_lane* $unit]} { set unit top }
    if {$port eq ""} { lappend untraced $name }
    dict incr unit_flops $unit
    if {![llength $gates]} {
        regsub -all {\[\d+\]} [regsub {\$_.*$} $name {}] {[*]} group
        dict incr ungated_groups "$port $group"
    } else {
        incr gated
        dict incr unit_gated $unit
        set root [lindex $gates end]
        dict incr root_gates $root
        if {$port eq "clk_core"} { dict lappend unit_roots $unit $root }
    }
}

foreach unit [dict keys $unit_flops] {
    if {[string match gen_lane* $unit]} { lappend units $unit }
}
set units [lsort -unique $units]

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

puts "\nNamed root gates"
puts [format "%-28s %-10s %10s  %s" gate clock flops "gates between it and the port"]
set named {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![is_gate $inst] || ![regexp {^(u_icg_[a-z]+|gen_lane\[\d+\]\.u_icg)\.} $name]} continue
    lappend named $name
    lassign [clock_path [$inst findITerm CLK]] port above
    set below [expr {[dict exists $root_gates $name] ? [dict get $root_gates $name] : 0}]
    puts [format "%-28s %-10s %10d  %s" $name $port $below [expr {[llength $above] ? [join $above] : "none"}]]
    if {[llength $above]} { miss "$name sits behind [join $above]" }
    if {$port ne "clk_core"} { miss "$name is not on clk_core" }
}

puts "\nUnits, with the root gates of their flops on clk_core"
puts [format "%-22s %8s %8s %8s  %-28s %s" unit flops gated share "root gate expected" "root gates found"]
foreach unit [concat $units top] {
    set expected [root_gate_of $unit]
    set count [expr {[dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0}]
    set behind [expr {[dict exists $unit_gated $unit] ? [dict get $unit_gated $unit] : 0}]
    set found {}
    if {[dict exists $unit_roots $unit]} {
        foreach root [lsort -unique [dict get $unit_roots $unit]] {
            if {$root in $named} { lappend found $root }
        }
    }
    set share [expr {$count ? 100.0 * $behind / $count : 0.0}]
    puts [format "%-22s %8d %8d %7.1f%%  %-28s %s" $unit $count $behind $share \
        [expr {$expected eq "" ? "none" : $expected}] [expr {[llength $found] ? [join $found] : "none"}]]
    if {$unit eq "top"} {
        continue
    } elseif {$count == 0} {
        miss "$unit has no flop"
    } elseif {$expected eq "" && [llength $found]} {
        miss "$unit should have no root gate, found [join $found]"
    } elseif {$expected ne "" && $found ne [list $expected]} {
        miss "$unit should have exactly $expected at its root"
    }
}

puts "\nMacro clock pins"
puts [format "%-36s %-6s %-10s %s" macro pin clock "root gate"]
foreach row $macro_rows {
    lassign $row name pin port root
    set expected [root_gate_of [unit_of $name]]
    puts [format "%-36s %-6s %-10s %s" $name $pin $port [expr {$root eq "" ? "none" : $root}]]
    if {$port eq "clk_core" && $root ne $expected} { miss "$name $pin is not behind $expected" }
}

# ----------------------------------------------------------------------------
# Share of gated flops
# ----------------------------------------------------------------------------

puts "\nLargest ungated register groups"
puts [format "%8s  %-10s %s" flops clock register]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $ungated_groups]
foreach {group count} [lrange $ranked 0 19] {
    puts [format "%8d  %-10s %s" $count {*}$group]
}

if {[llength $untraced]} {
    miss "[llength $untraced] flops trace to no clock port, such as [lindex $untraced 0]"
}
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
puts ""
puts "FIGURE flops $flops"
puts "FIGURE gated_flops $gated"
puts [format "FIGURE gated_flop_share_pct %.2f" $share]
puts "FIGURE root_gates [llength $named]"
puts "FIGURE spare_flops_left_out $spare_flops"
if {$share < $gated_limit_pct} {
    miss [format "gated flop share %.2f%% is under %.0f%%" $share $gated_limit_pct]
}

if {$misses} {
    puts "FAIL: $misses [expr {$misses == 1 ? "miss" : "misses"}]"
    exit 1
}
puts [format "PASS: %.2f%% of flops behind a clock gate, one root gate per unit" $share]
