# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of lka_top
# ----------------------------------------------------------------------------

# Words: output folder, flow SDC, thread count, then the RTL files in order.
lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set lefs     $platform/lef

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF). Flops, clock gates and ties come
# from RVT; LVT adds faster logic. SLVT is left to the layout's repair.
foreach vt {RVT LVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_liberty $libs/$macro.lib
}

read_lef -tech $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_lef $lefs/$macro.lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every flop must have a scan twin (DFFHQNx1..3 to SDFHx1..3), so the Q-output,
# falling-edge, set/reset flops and latches are barred, as are LVT flops and
# clock gates. The smallest sizes are barred as on the layout side.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* DFF*_L
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICG*DC* ICG*_L
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top lka_top {*}$rtl_files

# Registers keep the names and values of the source, constant and equal ones
# included, so that sign-off's register comparison with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules for the cell count and the unit prefix of every name
set_keep_hierarchy -all -across -min_size 400

# Leaf gates on register enables of 13 bits or more. Thirteen is the width of
# control's drain registers, the largest set left ungated at 16, and keeps the
# gates under a thousand. The root gates of the units are instantiated cells
# and stay.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 13

read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical *.u_cell]

# Revision cells: both tie cells of each bit and the bit's net stay as
# written, so that the bit is not folded into the logic that reads it
set_dont_touch [get_cells -hierarchical *gen_revision*.u_tie*]
set_dont_touch [get_nets -hierarchical *gen_revision*.tie*]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells_by_module.txt

# Cells by unit: the first level of the name, and the second for the lanes
set counts [dict create]
set total 0
foreach cell [get_cells *] {
    incr total
    set name [get_full_name $cell]
    if {![regexp {^(gen_lane\[\d+\]\.u_lane|u_[a-z0-9_]+)[./]} $name -> unit]} { set unit top }
    regsub {^gen_lane\[\d+\]} $unit {gen_lane[*]} unit
    dict incr counts $unit
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-22s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-22s %8d" $unit [dict get $counts $unit]]
}
puts $report [format "%-22s %8d" total $total]
close $report
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/lka_top.v
