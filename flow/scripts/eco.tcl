# ECO on the routed design, before the fill cells
#
# It extracts the routed wires (in a session of its own, since extraction drops the
# router's patches from the wires it reads), reads the constraints again on the built
# tree and reports
# setup, hold, slew and capacitance at both corners, judged as sign-off judges them: the
# flow's own extraction gave the same worst setup slack as sign-off on run K's layout
# (-20.03 against -20.0 ps). Then, in two steps:
#
# 1. Where slew, capacitance or hold is violated, or a clock buffer reaches a flop from
#    more than SRA_ECO_CLOCK_REACH um, it sizes up the drivers of the failing pins and the
#    cells on failing setup paths, judged on the extracted parasitics, which a resized
#    cell leaves valid since it keeps its nets; adds hold buffers; moves such far flops
#    next to their clock buffer's other sinks; legalises the new, resized and moved cells;
#    and routes every signal net again, since the router takes up every net again on a
#    routed database anyway. It extracts and reports again.
# 2. Where setup is short of SRA_ECO_SETUP_MARGIN, it swaps the cells on the failing paths
#    from LVT to their SLVT twins, which have the same outline, pins and metal, so the
#    wires and their parasitics stay and nothing is routed again. A swap that makes hold
#    negative is taken back.
#
# Slew at pins that a port drives is reported, not repaired. Sourced by the fill stage (PRE_FILLCELL_TCL) on 5_2_route.odb; writes
# 5_3_eco.odb when it changed something. The stage erases the flow's own margins, hence
# SRA_ECO_SETUP_MARGIN and SRA_ECO_HOLD_MARGIN (ps).

foreach name {SRA_ECO_SETUP_MARGIN SRA_ECO_HOLD_MARGIN SRA_ECO_CLOCK_REACH SRA_SDC_FILE RCX_RULES CORNERS DONT_USE_CELLS
              RESULTS_DIR LOG_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}

set ::eco_block [ord::get_db_block]
source [file join [file dirname [info script]] eco_size.tcl]
# Report setup, hold, slew and capacitance; return the worst slacks in ps and the counts
proc eco_report {round} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "eco: %s worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
        $round $setup $hold $slew $cap]
    report_tns
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
    return [dict create setup $setup hold $hold slew $slew cap $cap]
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

# Size up the drivers of pins over their slew limit and the cells on failing setup paths,
# legalise the resized cells and route every signal net again
proc eco_size_round {} {
    set instances [eco_instances]
    set nets [eco_nets]

    # Size only: a resized cell keeps its nets, so the extracted parasitics still hold.
    # The router's callbacks must be set up before the resizer swaps a master (it stopped
    # with signal 11 in GlobalRouter::addDirtyNet without them).
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    set resized [eco_size_slew]
    puts "eco: sized $resized drivers for slew"
    repair_timing -setup -sequence "sizeup,swap" -setup_margin $::env(SRA_ECO_SETUP_MARGIN) \
        -repair_tns 100 -verbose
    # Hold buffers bring new nets, which the new route takes in
    repair_timing -hold -hold_margin $::env(SRA_ECO_HOLD_MARGIN) -verbose
    report_worst_slack -max
    report_worst_slack -min

    # Bring the flops that a clock buffer reaches from afar next to its other sinks
    puts "eco: [eco_pull_clock_sinks $::env(SRA_ECO_CLOCK_REACH)] flops moved to their clock buffer"

    # Legalise only the new, resized and moved cells: lock the others in place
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

    # Remove the wires of the nets on every new, resized or moved cell, and of every net
    # whose pins changed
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
    puts "eco: added $new_cells cells, resized or moved $changed_cells, changed [dict size $touched] nets"

    # Route every signal net again, globally where it changed and in detail everywhere
    # The router on this version takes up every net again on a routed database: with only
    # the touched nets' wires removed, the first pass over run K's layout had 868,000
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

# First the sizing round, with its new route, where slew, capacitance or hold is
# violated; then the threshold swaps, which need no routing, where setup is short of the
# margin. Extraction runs in sessions of its own, on database files, since it drops the
# router's patches from the wires of the session that runs it.
eco_read_extracted $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_eco_0.spef \
    $::env(LOG_DIR)/5_3_eco_extract_0.log
set state [eco_report routed]
set changed 0
set far [llength [eco_far_clock_sinks $::env(SRA_ECO_CLOCK_REACH)]]
puts "eco: $far flops more than $::env(SRA_ECO_CLOCK_REACH) um from their clock buffer"
if {[dict get $state slew] || [dict get $state cap] || [dict get $state hold] < 0 || $far} {
    eco_size_round
    orfs_write_db $::env(RESULTS_DIR)/5_3_eco_routed.odb
    eco_read_extracted $::env(RESULTS_DIR)/5_3_eco_routed.odb $::env(RESULTS_DIR)/5_3_eco_1.spef \
        $::env(LOG_DIR)/5_3_eco_extract_1.log
    set state [eco_report "sized and routed again"]
    set changed 1
}
if {[dict get $state setup] < $::env(SRA_ECO_SETUP_MARGIN)} {
    if {[eco_swap_vt $::env(SRA_ECO_SETUP_MARGIN)]} {
        set state [eco_report "threshold swapped"]
        set changed 1
    }
}
if {$changed} {
    orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
}
puts "eco: done"
