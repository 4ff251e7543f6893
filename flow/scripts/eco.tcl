# ECO on the routed design

foreach name {SRA_ECO_SETUP_MARGIN SRA_ECO_HOLD_MARGIN SRA_ECO_HOLD_REPAIR_MARGIN SRA_ECO_SLEW_TARGET SRA_ECO_SLEW_LIMIT SRA_ECO_SPLIT_BUFFER SRA_SDC_FILE RCX_RULES CORNERS
              DONT_USE_CELLS RESULTS_DIR REPORTS_DIR LOG_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}

set ::eco_block [ord::get_db_block]
source [file join [file dirname [info script]] eco_size.tcl]

# Report setup, hold, slew and capacitance; return the worst slacks in ps and the counts
proc eco_report {round} {
    set setup [expr {[eco_setup_slack] * 1e12}]
    set hold [expr {[eco_hold_slack] * 1e12}]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "eco: %s worst setup %.1f ps (func), worst hold %.1f ps (func and shift), %d slew and %d capacitance violations" \
        $round $setup $hold $slew $cap]
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
    eco_view setup
    report_tns
    return [dict create setup $setup hold $hold slew $slew cap $cap]
}

# Record instance masters and places, and each net's pins
proc eco_instances {} {
    set state [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_nets {} {
    set state [dict create]
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set state [$net getName] [eco_net_pins $net]
    }
    return $state
}

# Size, add hold buffers, legalise and route again
proc eco_size_round {} {
    set instances [eco_instances]
    set nets [eco_nets]

    # Size only, so that the extracted parasitics still hold
    # The router's callbacks must be set up before the resizer swaps a master (it stopped
    # with signal 11 in GlobalRouter::addDirtyNet without them).
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)

    # Size to a slew under the cells' limit
    # The new route lengthens some nets: in run P it took 50 scan-enable pins of the
    # pass-through's west stage from under the limit to 336 ps.
    set_max_transition $::env(SRA_ECO_SLEW_TARGET) [current_design]
    set resized [eco_size_slew]
    puts "eco: sized $resized drivers for a slew of $::env(SRA_ECO_SLEW_TARGET) ps"
    puts "eco: [eco_split_slew $::env(SRA_ECO_SPLIT_BUFFER)] nets split for slew"
    set_max_transition $::env(SRA_ECO_SLEW_LIMIT) [current_design]
    eco_view setup
    repair_timing -setup -sequence "sizeup,swap" -setup_margin $::env(SRA_ECO_SETUP_MARGIN) \
        -repair_tns 100 -verbose

    # Repair hold to a margin wider than the floor
    # The new route moves hold by a few ps: repaired to the floor alone, run O came out at
    # +4.1 ps after routing.
    eco_view hold
    repair_timing -hold -hold_margin $::env(SRA_ECO_HOLD_REPAIR_MARGIN) -verbose
    puts [format "eco: sized, worst setup %.1f ps, worst hold %.1f ps" \
        [expr {[eco_setup_slack] * 1e12}] [expr {[eco_hold_slack] * 1e12}]]

    # Legalise only the new and resized cells
    set locked {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances $name]} {
            continue
        }
        if {[dict get $instances $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Count what changed
    set touched 0
    set new_cells 0
    set changed_cells 0
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![dict exists $instances $name]} {
            incr new_cells
        } elseif {[dict get $instances $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            incr changed_cells
        }
    }
    foreach net [$::eco_block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net])} {
            incr touched
        }
    }
    puts "eco: added $new_cells cells, resized or moved $changed_cells, changed $touched nets"

    # Route every signal net again
    # The router on this version takes up every net again on a routed database: with only
    # the touched nets' wires removed, its first pass over run K's layout had 868,000
    # violations, over the old wires of the others.
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    set removed 0
    foreach net [$::eco_block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "eco: removed the wires of $removed nets"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 -drc_report_iter_step 5
    if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
        error "eco: antenna violations after the detailed route"
    }
    if {![design_is_routed]} {
        error "eco: nets are left unrouted after the detailed route"
    }
}

# Time the routed design on extracted wires
# Extraction runs in a session of its own, on a database file, since it drops the router's
# patches from the wires of the session that runs it.
eco_read_extracted $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_eco_0.spef \
    $::env(LOG_DIR)/5_3_eco_extract_0.log
set state [eco_report routed]
set changed 0

# Size and route again where slew, capacitance or hold fails
if {[dict get $state slew] || [dict get $state cap] || [dict get $state hold] < $::env(SRA_ECO_HOLD_MARGIN)} {
    eco_size_round
    orfs_write_db $::env(RESULTS_DIR)/5_3_eco_routed.odb
    eco_read_extracted $::env(RESULTS_DIR)/5_3_eco_routed.odb $::env(RESULTS_DIR)/5_3_eco_1.spef \
        $::env(LOG_DIR)/5_3_eco_extract_1.log
    set state [eco_report "sized and routed again"]
    set changed 1
}

# Swap setup paths short of the margin to SLVT, keeping the hold floor
if {[dict get $state setup] < $::env(SRA_ECO_SETUP_MARGIN)} {
    if {[eco_swap_vt $::env(SRA_ECO_SETUP_MARGIN) $::env(SRA_ECO_HOLD_MARGIN)]} {
        set state [eco_report "threshold swapped"]
        set changed 1
    }
}
if {$changed} {
    orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
}
puts "eco: done"
