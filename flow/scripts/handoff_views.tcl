# Abstract, netlist, constraints and pin order

# Read the typical views and the final design
set kit $::env(FLOW_KIT)
set out $::env(HANDOFF_DIR)
foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*]] {
    read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "handoff_views: $::env(HANDOFF_ODB)"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/sra_stage.lef
puts "handoff_views: wrote $out/sra_stage.lef"

# Write the netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/sra_stage.v
puts "handoff_views: wrote $out/sra_stage.v"

# Write the constraints as the flow reads them after the tree
# They are read at the typical corner with its SPEF, since the port budgets take their
# reference pins from the clock arrivals.
set trial [expr {[info exists ::env(HANDOFF_TRIAL)] && $::env(HANDOFF_TRIAL)}]
if {$trial} {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "handoff_views: trial, so the constraints are read with ideal clocks and placement estimates"
} else {
    read_spef $out/sra_stage_typical.spef
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {!$trial} {
    set_propagated_clock [all_clocks]
}
write_sdc $out/sra_stage.sdc
puts "handoff_views: wrote $out/sra_stage.sdc"

# Collect each signal pin's side, layer and position along its edge
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        error "handoff_views: pin [$bterm getName] is not placed"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMax] == [$die yMax]} {
        set side north
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        error "handoff_views: pin [$bterm getName] is on no edge of the die"
    }
    lappend pins [list [$bterm getName] $side [[$box getTechLayer] getName] $position]
}

# Write the pin order, by side clockwise from north, then along the edge from west or south
set pins [lsort -command {apply {{a b} {
    set order {north 0 east 1 south 2 west 3}
    set by_side [expr {[dict get $order [lindex $a 1]] - [dict get $order [lindex $b 1]]}]
    if {$by_side} {
        return $by_side
    }
    return [expr {[lindex $a 3] - [lindex $b 3]}]
}}} $pins]
set sink [open $out/sra_stage_pins.txt w]
puts $sink [format "%-24s %-6s %-5s %s" "# pin" side layer position_um]
foreach pin $pins {
    lassign $pin name side layer position
    puts $sink [format "%-24s %-6s %-5s %.3f" $name $side $layer [expr {$position / double($dbu)}]]
}
close $sink
set counts [dict create]
foreach pin $pins {
    dict incr counts [lindex $pin 1]
}
puts "handoff_views: wrote $out/sra_stage_pins.txt, [llength $pins] pins ([join [lmap {side count} $counts {string cat "$count $side"}] {, }])"
