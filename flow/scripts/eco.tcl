# ECO on the routed design

foreach name {SRA_ECO_SETUP_MARGIN SRA_ECO_HOLD_MARGIN SRA_ECO_HOLD_REPAIR_MARGIN SRA_ECO_SLEW_TARGET SRA_ECO_SLEW_LIMIT SRA_ECO_SPLIT_BUFFER
              SRA_ECO_ROUTE_PASSES SRA_ECO_ROUTE_ATTEMPTS SRA_SDC_FILE RCX_RULES CORNERS DONT_USE_CELLS RESULTS_DIR REPORTS_DIR LOG_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}

set eco_start [clock seconds]
set ::eco_block [ord::get_db_block]
source [file join [file dirname [info script]] eco_size.tcl]
source [file join [file dirname [info script]] route_markers.tcl]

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

proc eco_cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

# Encode a net's routed wire, to compare it with the router's
proc eco_wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set codes {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    return [join $codes ,]
}

# Time the routed design on extracted wires
# Extraction runs in a session of its own, on a database file, since it drops the router's
# patches from the wires of the session that runs it.
eco_read_extracted $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_eco_0.spef \
    $::env(LOG_DIR)/5_3_eco_extract_0.log
set state [eco_report routed]
set changed 0
set rerouted {}

# Size and route again where slew, capacitance or hold fails
if {[dict get $state slew] || [dict get $state cap] || [dict get $state hold] < $::env(SRA_ECO_HOLD_MARGIN)} {
    # Record every cell and each net's pins
    set cells [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set cells [$inst getName] [eco_cell_state $inst]
    }
    set nets [dict create]
    foreach net [$::eco_block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [eco_net_pins $net]
        }
    }

    # Size only, so that the extracted parasitics still hold
    # The global router follows every edit from here on, so that the changed nets get new
    # guides and every other net keeps its own. Its callbacks must also be set up before the
    # resizer swaps a master (it stopped with signal 11 in GlobalRouter::addDirtyNet without
    # them).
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
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
            continue
        }
        if {[dict get $cells $name] eq [eco_cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Collect the changed cells and the nets to route again
    # A net is routed again when it is new, when its pins changed, or when one of its cells
    # was added, resized or moved.
    set changed_cells {}
    set new_cells 0
    set touched [dict create]
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [eco_cell_state $inst]} {
            continue
        }
        if {![dict exists $cells $name]} {
            incr new_cells
        }
        lappend changed_cells $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$::eco_block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net])} {
            dict set touched $name $net
        }
    }
    puts "eco: added $new_cells cells, resized or moved [expr {[llength $changed_cells] - $new_cells}], [dict size $touched] nets to route again"

    # Route the changed nets globally
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

    # Route the touched nets again, in sessions of their own
    # Every other net keeps its wires and its guides, so that the router can move a neighbour
    # that stands in the way of a new pin. With the others held, it left shorts at new pins.
    # The router stops with DRT-1231 on a pin without an access point, which can lie on an
    # untouched net that it takes up as a neighbour. That net is then routed again as well,
    # and the route starts over in a new session. Started over in the same session, the
    # router kept the stopped attempt's partial wires and left 124 markers that it could
    # not mend.
    set sized $::env(RESULTS_DIR)/5_3_eco_sized.odb
    set routed $::env(RESULTS_DIR)/5_3_eco_routed.odb
    set listed $::env(RESULTS_DIR)/5_3_eco_nets.txt
    orfs_write_db $sized
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set route_start [clock seconds]
    for {set attempt 1} {1} {incr attempt} {
        set file [open $listed w]
        puts $file [join [dict keys $touched] "\n"]
        close $file
        set log $::env(LOG_DIR)/5_3_eco_route_$attempt.log
        puts "eco: route attempt $attempt on [dict size $touched] nets, log $log"
        file delete $routed
        set failed [catch {
            exec env ECO_ROUTE_ODB=$sized ECO_ROUTE_NETS=$listed ECO_ROUTE_RESULT=$routed \
                ECO_ROUTE_DRC=$::env(REPORTS_DIR)/5_3_eco_drc.rpt ECO_ROUTE_MAZE=$::env(RESULTS_DIR)/maze_eco.log \
                $openroad -exit -no_init -no_splash -threads [thread_count] \
                [file join $::eco_scripts eco_route.tcl] >& $log
        }]
        if {!$failed} {
            break
        }
        set file [open $log]
        set text [read $file]
        close $file
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            error "eco: the detailed route failed, see $log"
        }
        if {$attempt >= $::env(SRA_ECO_ROUTE_ATTEMPTS)} {
            error "eco: the detailed route still stops on a pin without access point after $attempt attempts"
        }
        set iterm [$::eco_block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: no cell pin $pin, see $log"
        }
        set net [$iterm getNet]
        dict set touched [$net getName] $net
        puts "eco: pin $pin has no access point, so its net [$net getName] is routed again"
    }
    set route_time [expr {[clock seconds] - $route_start}]
    eco_route_markers $::env(REPORTS_DIR)/5_3_eco_drc.rpt [dict keys $touched] $changed_cells

    # Copy the changed wires into this session
    # A wire refers to its vias by number, which both databases share as long as the router
    # made no via of its own.
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $routed
    set routed_block [[$routed_db getChip] getBlock]
    if {[llength [$routed_block getVias]] != [llength [$::eco_block getVias]]} {
        error "eco: the router made vias of its own, so its wires can't be copied"
    }
    set moved {}
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set routed_net [$routed_block findNet [$net getName]]
        if {[eco_wire_state $routed_net] eq [eco_wire_state $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[$routed_net getWire] ne "NULL"} {
            [odb::dbWire_create $net] append [$routed_net getWire]
        }
        if {![dict exists $touched [$net getName]]} {
            lappend moved [$net getName]
        }
    }
    odb::dbDatabase_destroy $routed_db

    if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
        error "eco: antenna violations after the detailed route"
    }
    if {![design_is_routed]} {
        error "eco: nets are left unrouted after the detailed route"
    }

    # List the touched nets and the neighbours that the router moved
    set rerouted [lsort [concat [dict keys $touched] $moved]]
    puts "eco: routed [llength $rerouted] nets again ([dict size $touched] touched, [llength $moved] neighbours moved by the router) in $route_time s"

    eco_read_extracted $routed $::env(RESULTS_DIR)/5_3_eco_1.spef \
        $::env(LOG_DIR)/5_3_eco_extract_1.log
    set state [eco_report "sized and routed again"]
    set changed 1
}
set file [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt w]
foreach name $rerouted {
    puts $file $name
}
close $file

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
puts "eco: done, [llength $rerouted] nets routed again, [expr {[clock seconds] - $eco_start}] s"
