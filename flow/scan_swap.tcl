# ----------------------------------------------------------------------------
# scan_swap.tcl
# Swap every flop for its scan twin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {block port_name} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $block test_scan_en]
set test_mode   [port_net $block test_mode]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# SDFHx1 has only QN, as DFFHQNx1 does, so D, CLK and QN keep their nets.
# The masters differ in pins, so each flop is replaced by a new RVT instance
# of the same name and place. SI stays open until the chains are stitched
# after global placement.
set swapped 0
set without_twin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_} $master_name -> size]} {
        set name [$inst getName]
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_R] "${name}.scan"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        $scan_flop setOrient [$inst getOrient]
        $scan_flop setLocation {*}[$inst getLocation]
        $scan_flop setPlacementStatus [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr swapped
    } elseif {[$master isSequential] && ![regexp {^(SDFH|ICG)} $master_name] && ![$master isBlock]} {
        lappend without_twin "[$inst getName] ($master_name)"
    }
}
puts "scan: $swapped flops swapped for scan flops"
if {[llength $without_twin]} {
    utl::error FLW 911 "flops without a scan twin: [join [lrange $without_twin 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates that synthesis inferred have their test enable tied low. test_mode
# opens every gate, so that all flops shift.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    if {[$se getNet] ne $test_mode} {
        $se disconnect
        $se connect $test_mode
        incr gates
    }
}
puts "scan: $gates clock gates tied to test_mode"

# The replaced flops took their timing exceptions with them
read_sdc $::env(LKA_FLOW_SDC)
