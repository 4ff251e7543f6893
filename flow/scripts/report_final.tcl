# Routed timing, port register skew and clock slew at one corner

# Read the corner's views, the routed design and its parasitics
set kit $::env(FLOW_KIT)
set corner $::env(REPORT_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]] {
    read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
puts "report_final: $::env(REPORT_ODB) at the $corner corner, mode $::env(SIGNOFF_MODE)"

# Read the constraints for the built tree, with the mode's case analysis
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report the slack
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout input_pin} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew cap fanout input_pin} -digits 1

# Collect the registers on port paths, through logic from every input and to every output
# Clock and scan ports are left out: in the functional mode scan_en holds every scan input off.
set block [ord::get_db_block]
set port_registers [dict create]
set seen [dict create]
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![regexp {^(clk_|scan_)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(ICG|DLL)} $master]} {
            continue
        }
        if {[string match SDF* $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                dict set port_registers [string map {\\ {}} [$inst getName]] 1
            }
            continue
        }
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
set inputs_reach [dict size $port_registers]
set seen [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        dict set seen $inst 1
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set port_registers [string map {\\ {}} [$inst getName]] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
}
puts "report_final: [dict size $port_registers] registers on port paths ($inputs_reach from inputs)"

# Measure each clock's arrival at its registers against their mean
# The limit is 47 ps (5% of the clk_core period) at every corner.
foreach clock {clk_core clk_cfg} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [lindex [dict values $means] 0]
    set worst 0.0
    set worst_pin ""
    set earliest 1.0
    set latest -1.0
    set count 0
    dict for {pin corners} $pins {
        set time [lindex [dict values $corners] 0]
        set earliest [expr {min($earliest, $time)}]
        set latest [expr {max($latest, $time)}]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $port_registers $cell]} {
            continue
        }
        incr count
        if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "report_final: %s mean arrival %.1f ps over %d registers, spread %.1f to %.1f ps" \
        $clock [expr {$mean * 1e12}] [dict size $pins] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
    puts [format "report_final: %s port registers %d, worst %+.1f ps from the mean at %s" \
        $clock $count [expr {$worst * 1e12}] $worst_pin]
}

# Measure the slew at every clock pin of the tree
set worst 0.0
set worst_pin ""
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
        continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "report_final: clock slew at %d pins, worst %.1f ps at %s" $pins $worst $worst_pin]

# Report the tree and the electrical limits
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
