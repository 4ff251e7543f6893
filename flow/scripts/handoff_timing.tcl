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

# Read the constraints without driver and load, as the flow does after the tree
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
# write_timing_model leaves out the constraints' derates, so the top level applies its own.
set model $out/sra_stage_$corner.lib
write_timing_model -library_name sra_stage_$corner -cell_name sra_stage $model.part
set source [open $model.part]
set lines [split [read $source] "\n"]
close $source
file delete $model.part

# List the output arcs and the loads of their tables
# The load axis follows each output's driver, so the arcs can have different axes.
set arcs {}
set loads {}
set arc ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set arc ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
        set arc [expr {$type in {rising_edge combinational} ? [list $pin $related $type] : ""}]
        if {$arc ne ""} {
            lappend arcs $arc
        }
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index] && $arc ne ""} {
        lappend loads {*}[lmap value [split $index ,] {string trim $value}]
    } elseif {[regexp {^\s*index_2\(} $line] && $arc ne ""} {
        error "handoff_timing: output arc $arc has a table of two axes"
    }
}
set arcs [lsort -unique $arcs]
set loads [lsort -real -unique $loads]

# Time every output at the pin, at one load
# The clock pins switch at their edge with no source latency, so a clock-to-output is the
# path's arrival less the clock's first rising edge. A path that starts at a port is
# combinational.
proc time_outputs {arcs} {
    set edges {}
    foreach clock [all_clocks] {
        dict set edges [get_name $clock] [$clock time rise]
    }
    set found {}
    foreach arc $arcs {
        lassign $arc pin related type
        set port [get_ports $pin]
        foreach edge {rise fall} {
            if {$type eq "combinational"} {
                set end [lindex [find_timing_paths -from [get_ports $related] -${edge}_to $port -path_delay max] 0]
                if {$end eq ""} {
                    error "handoff_timing: no path from $related to $pin"
                }
                set delay [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]

                # Find the earliest path from the same input for the early arc
                set end [lindex [find_timing_paths -from [get_ports $related] -${edge}_to $port -path_delay min] 0]
                if {$end eq ""} {
                    error "handoff_timing: no early path from $related to $pin"
                }
                set early [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]
            } else {
                set delay ""
                foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 50 \
                    -endpoint_path_count 50 -unique_paths_to_endpoint] {
                    if {![[[[$end path] start_path] pin] is_top_level_port]
                        && [get_name [sta::get_property $end startpoint_clock]] eq $related} {
                        set delay [expr {[[$end path] arrival] - [dict get $edges $related]}]
                        break
                    }
                }
                if {$delay eq ""} {
                    error "handoff_timing: no path from $related to $pin"
                }

                # Find the earliest arrival from the same clock for the early arc
                set early ""
                foreach end [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 50 \
                    -endpoint_path_count 50 -unique_paths_to_endpoint] {
                    if {![[[[$end path] start_path] pin] is_top_level_port]
                        && [get_name [sta::get_property $end startpoint_clock]] eq $related} {
                        set arrival [expr {[[$end path] arrival] - [dict get $edges $related]}]
                        if {$early eq "" || $arrival < $early} {
                            set early $arrival
                        }
                    }
                }
                if {$early eq ""} {
                    error "handoff_timing: no early path from $related to $pin"
                }
            }
            dict set found [list {*}$arc $edge early] [list [sta::time_sta_ui $early] [get_property $port slew_min_$edge]]
            dict set found [list {*}$arc $edge] [list [sta::time_sta_ui $delay] [get_property $port slew_max_$edge]]
        }
    }
    return $found
}

# Look up one table's values at the loads of its axis
proc table_values {timed loads axis key column} {
    lmap load $axis {format %.5f [lindex [dict get $timed [lsearch -inline -real $loads $load] $key] $column]}
}

# Time the outputs again at each load of the model's axis
# write_timing_model puts the load straight on the output buffer and leaves out the wire
# from the buffer to the pin, which made the long pass-through outputs up to 50 ps early at
# SS. The tables are filled with the block's own arrivals and slews at the pin instead. A
# load takes effect only once the parasitics are read again.
unset_timing_derate
set timed {}
foreach load $loads {
    set_load -pin_load $load [all_outputs]
    if {$routed} {
        read_spef $out/sra_stage_$corner.spef
    } else {
        estimate_parasitics -placement
    }
    dict set timed $load [time_outputs $arcs]
    puts "handoff_timing: timed [llength $arcs] output arcs at $load fF"
}

# Write the model with those tables, named by its generator on the first line
# Each output arc is followed by a copy with the earliest delays and slews, clock-to-output
# and combinational alike. OpenSTA merges two groups of the same pins, type and condition
# into the first one, so the copy is set apart by a mode of its own. With no mode set, the
# top level keeps both arcs and takes the later for setup and the earlier for hold.
set sink [open $model w]
puts $sink "/* Generated by make handoff (flow/scripts/handoff_timing.tcl) */"
set table ""
set replaced 0
set group ""
set copy {}
foreach line $lines {
    set early_line $line
    if {[regexp {^\s*cell\s*\(} $line]} {
        puts $sink $line
        puts $sink "    mode_definition(arrival) {"
        puts $sink "      mode_value(early) {"
        puts $sink "      }"
        puts $sink "    }"
        continue
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set arc ""
    } elseif {[regexp {^(\s*)timing\(\)\s*\{} $line -> group]} {
        set arc ""
        set copy {}
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^(\s*)timing_type\s*:\s*(\S+)\s*;} $line -> indent type]} {
        set arc [expr {$type in {rising_edge combinational} ? [list $pin $related $type] : ""}]
        if {$arc ne ""} {
            append early_line "\n${indent}mode(arrival, \"early\");"
        }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
        set axis [lmap value [split $index ,] {string trim $value}]
    } elseif {[regexp {^(\s*)values\("} $line -> indent] && $arc ne "" && $table ne ""} {
        set edge [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
        set column [expr {[string match cell_* $table] ? 0 : 1}]
        set line "${indent}values(\"[join [table_values $timed $loads $axis [list {*}$arc $edge] $column] ,]\");"
        set early_line "${indent}values(\"[join [table_values $timed $loads $axis [list {*}$arc $edge early] $column] ,]\");"
        set table ""
        incr replaced 2
    } elseif {$group ne "" && [string trimright $line] eq "$group\}"} {
        puts $sink $line
        if {$arc ne ""} {
            puts $sink [join $copy "\n"]
            puts $sink $line
        }
        set group ""
        set copy {}
        continue
    }
    if {$group ne ""} {
        lappend copy $early_line
    }
    puts $sink $line
}
close $sink
set clocked [llength [lsearch -all -index 2 $arcs rising_edge]]
set combinational [llength [lsearch -all -index 2 $arcs combinational]]
if {$replaced != 8 * [llength $arcs]} {
    error "handoff_timing: replaced $replaced tables of [llength $arcs] output arcs and their early copies"
}
puts "handoff_timing: wrote $model with early copies of $clocked clock-to-output and $combinational combinational arcs"
