# Placement timing and size report

# Read both corners, with the register file's typical view in each
set kit $::env(FLOW_KIT)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(FLOW_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement
puts "report_place: $::env(REPORT_ODB)"

# Report the slack
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_clock_properties

# Report the worst endpoints and paths, setup at the slow corner
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout input_pin} -digits 1
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] -group_path_count 5 \
    -fields {slew cap fanout input_pin} -digits 1
report_checks -path_delay max -corner slow -to [all_registers -edge_triggered -data_pins] -through [get_pins -hierarchical */rdata_out*] \
    -group_path_count 1 -fields {input_pin} -digits 1

# Report the crossings between the clocks
report_checks -path_delay max -corner slow -from [get_clocks clk_core] -to [get_clocks clk_cfg] -digits 1
report_checks -path_delay max -corner slow -from [get_clocks clk_cfg] -to [get_clocks clk_core] -digits 1

# Report hold at the fast corner, which the tree step repairs
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# Count the instances
set block [ord::get_db_block]
set counts [dict create all 0 taps 0 macros 0 flops 0 latches 0 gates 0 buffers 0 slvt 0 logic 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts all
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts logic
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
    switch -glob $name {
        SDF* - DFF* {dict incr counts flops}
        DLL* - DHL* {dict incr counts latches}
        ICG* {dict incr counts gates}
        BUF* - INV* - HB* {dict incr counts buffers}
    }
}
puts [format "report_place: instances %d (standard cells %d, taps %d, macros %d)" \
    [dict get $counts all] [dict get $counts logic] [dict get $counts taps] [dict get $counts macros]]
puts [format "report_place: flops %d, latches %d, clock gates %d, buffers and inverters %d" \
    [dict get $counts flops] [dict get $counts latches] [dict get $counts gates] [dict get $counts buffers]]
puts [format "report_place: SLVT %d of %d standard cells (%.1f%%)" [dict get $counts slvt] [dict get $counts logic] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
report_design_area
