# Timing views at one corner

# Read the corner's cell views and the register file's typical view
# One corner a session, because with several loaded every model gets the slow clock-to-output.
set kit $::env(FLOW_KIT)
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set out $::env(HANDOFF_DIR)
foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]] {
    read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
puts "handoff_timing: $::env(HANDOFF_ODB) at the $corner corner"

# Require a timing view for every cell that the netlist keeps
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend missing [$master getName]
    }
}
if {[llength $missing]} {
    error "handoff_timing: no $corner view for [lsort -unique $missing]"
}

# Find out whether the design is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Extract the parasitics with the kit's rules and write them
# The kit has one set of rules, so every corner's SPEF carries the same RC.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/sra_stage_$corner.spef
    read_spef $out/sra_stage_$corner.spef
    puts "handoff_timing: wrote $out/sra_stage_$corner.spef"
} elseif {[info exists ::env(HANDOFF_TRIAL)] && $::env(HANDOFF_TRIAL)} {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "handoff_timing: not routed, so no SPEF; trial timing from placement estimates"
} else {
    error "handoff_timing: $::env(HANDOFF_ODB) is not routed"
}

# Read the constraints without the driving cell, as the flow does after the tree
# scan_en stays free, as in the flow, so that the model keeps the scan ports' arcs.
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name sra_stage_$corner -cell_name sra_stage $out/sra_stage_$corner.lib
puts "handoff_timing: wrote $out/sra_stage_$corner.lib"
