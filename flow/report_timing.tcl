# ----------------------------------------------------------------------------
# report_timing.tcl
# Placed timing, congestion and utilization at SS
# ----------------------------------------------------------------------------

# Environment: LKA_ODB (placed database), LKA_SDC (mode constraints)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach lib [glob $libs/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_liberty $libs/$macro.lib
}
read_db $::env(LKA_ODB)
read_sdc $::env(LKA_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

# The unit is the first level of an instance name, the lane's second level too
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(gen_lane\[\d+\]\.u_lane)\.} $name -> unit]} { return $unit }
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
    return top
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

puts "\nSlack at SS by capture clock (ps)"
puts [format "%-10s %10s %12s %10s %10s" clock setup_wns setup_tns failing hold_wns]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set wns 0.0
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max 0 -path_group $name] {
        set slack [get_property $end slack]
        set wns [expr {min($wns, $slack)}]
        set tns [expr {$tns + $slack}]
        incr failing
    }
    set hold 0.0
    foreach end [find_timing_paths -path_delay min -group_path_count 1 -path_group $name] {
        set hold [get_property $end slack]
    }
    puts [format "%-10s %10.1f %12.1f %10d %10.1f" $name $wns $tns $failing $hold]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

puts "\nWorst setup paths (ps)"
puts [format "%8s  %-20s %-20s %s" slack from_unit to_unit "startpoint -> endpoint"]
foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $end startpoint]]
    set to   [get_full_name [get_property $end endpoint]]
    puts [format "%8.1f  %-20s %-20s %s -> %s" [get_property $end slack] \
        [unit_of $from] [unit_of $to] $from $to]
}
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance} -digits 1

# ----------------------------------------------------------------------------
# Utilization and congestion
# ----------------------------------------------------------------------------

report_design_area
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose
