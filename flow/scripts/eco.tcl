# ECO on the routed design, before the fill cells
#
# Each round extracts the routed wires, reads the constraints again on the built tree and
# reports setup, hold, slew and capacitance at both corners. While something is violated,
# it repairs design rules and timing on the extracted parasitics, legalises only the new
# and resized cells, routes the changed nets again globally and then every signal net in
# detail along the updated guides. The flow's own extraction gave the same worst
# setup slack as sign-off on the first routed layout at 192 indices (-20.03 against
# -20.0 ps), so the rounds judge by it.
#
# Sourced by the fill stage (PRE_FILLCELL_TCL) on 5_2_route.odb. Writes 5_3_eco.odb.
# Settings: SRA_ECO_ROUNDS, SRA_ECO_SLEW_MARGIN, SRA_ECO_CAP_MARGIN, SRA_ECO_SETUP_MARGIN,
# SRA_ECO_HOLD_MARGIN (percent and ps). The stage erases the flow's own margins.

foreach name {SRA_ECO_ROUNDS SRA_ECO_SLEW_MARGIN SRA_ECO_CAP_MARGIN SRA_ECO_SETUP_MARGIN
              SRA_ECO_HOLD_MARGIN SRA_SDC_FILE RCX_RULES CORNERS DONT_USE_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}

set ::eco_block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Extract the routed wires, read them at each corner and time the built tree
proc eco_extract {round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_3_eco_$round.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SRA_SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Count what is violated; zero when nothing is
proc eco_report {round} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "eco: round %d worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
        $round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
    report_tns
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
    set misses [expr {$slew + $cap}]
    if {$setup < 0} {
        incr misses
    }
    if {$hold < 0} {
        incr misses
    }
    return $misses
}

# Instance masters and places, and each net's pins, to find what a repair touched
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

# One round of repair and incremental routing
proc eco_repair {round} {
    set instances [eco_instances]
    set nets [eco_nets]

    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design -slew_margin $::env(SRA_ECO_SLEW_MARGIN) -cap_margin $::env(SRA_ECO_CAP_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(SRA_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(SRA_ECO_HOLD_MARGIN) -verbose

    # Legalise only the new and resized cells: lock the others in place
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

    # Count what the repair touched: new, resized or moved cells, and nets whose pins changed
    set touched [dict create]
    set new_cells 0
    set changed_cells 0
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![dict exists $instances $name]} {
            incr new_cells
        } elseif {[dict get $instances $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            incr changed_cells
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
            dict set touched $name 1
        }
    }
    puts "eco: round $round added $new_cells cells, resized or moved $changed_cells, changed [dict size $touched] nets"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

    # Route every signal net again in detail, along the updated guides
    # With only the changed nets' wires removed, the router took up every net again over the
    # old wires of the others (1.4 million violations in the first pass on run K's layout).
    set removed 0
    foreach net [$::eco_block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "eco: round $round removed the wires of $removed nets"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc_$round.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 -drc_report_iter_step 5
    if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc_$round.rpt \
            -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 -drc_report_iter_step 5
        if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]} {
            error "eco: antenna violations remain after round $round"
        }
    }
    if {![design_is_routed]} {
        error "eco: nets are left unrouted after round $round"
    }
}

set round 0
eco_extract $round
while {[eco_report $round] && $round < $::env(SRA_ECO_ROUNDS)} {
    incr round
    eco_repair $round
    eco_extract $round
}
if {$round} {
    orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
}
puts "eco: done after $round rounds"
