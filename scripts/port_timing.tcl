# Flat port timing at one corner

# Check the inputs
foreach name {FLOW_KIT CHECK_CORNER CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_OUT} {
    if {![info exists ::env($name)]} {
        puts "port_timing: FAIL: $name is not set"
        exit 1
    }
}
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC} {
    if {![file isfile $::env($name)]} {
        puts "port_timing: FAIL: no file $::env($name)"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
    puts "port_timing: FAIL: corner $corner is not SS, TT or FF"
    exit 1
}

# Read the corner's cell views, the design and its parasitics
set kit $::env(FLOW_KIT)
foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
    read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
puts "port_timing: $::env(CHECK_ODB) with $::env(CHECK_SPEF) at $corner"

# Read the sign-off constraints as sign-off does
# The constraints come without set_driving_cell, so that the clock pins and inputs switch
# ideally, as in the timing model. The driver's delay belongs to the top level.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Walk the worst path to every endpoint from each input, and to each output from each clock
# A path's start is the input port or the launching register's output. Path arrivals count
# from the clock's first edge, unlike the path end's, which a crossing moves by a period.
# Both clock pins switch at their edge, so a capture clock's latency is its arrival less
# its start's.
proc port_figures {pass corner sink} {
    set edges {}
    foreach clock [all_clocks] {
        dict set edges [get_name $clock] [$clock time rise]
    }
    set counts [dict create]
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach side {max min} {
            set worst {}
            foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                set path [$end path]
                set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                if {[$end is_check] || [$end is_gated_clock]} {
                    set capture [$end target_clk_path]
                    set latency [expr {[$capture arrival] - [[$capture start_path] arrival]}]
                    set clock [get_name [$end target_clk]]
                    if {$side eq "max"} {
                        set figure [expr {$data - $latency + [$end margin]}]
                        set kind setup
                    } else {
                        set figure [expr {$latency - $data + [$end margin]}]
                        set kind hold
                    }
                    set key [list $kind $clock]
                } elseif {[$end is_output_delay]} {
                    set figure [expr {$side eq "max" ? $data : -$data}]
                    set kind [expr {$side eq "max" ? "combinational" : "combinational_min"}]
                    set key [list $kind [get_full_name [$end pin]]]
                } else {
                    continue
                }
                if {![dict exists $worst $key] || $figure > [dict get $worst $key]} {
                    dict set worst $key $figure
                }
            }
            dict for {key figure} $worst {
                lassign $key kind related
                if {$kind eq "combinational_min"} {
                    set figure [expr {-$figure}]
                }
                puts $sink [format "%s\t%s\t%s\t%s\t%s\t%.3f" $pass $corner $name $kind $related [expr {$figure * 1e12}]]
                dict incr counts $kind
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach side {max min} {
            set kind [expr {$side eq "max" ? "clock_to_output" : "clock_to_output_min"}]
            set worst {}
            foreach edge {rise fall} {
                set seen {}
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 50 \
                    -endpoint_path_count 50 -unique_paths_to_endpoint] {
                    if {[[[[$end path] start_path] pin] is_top_level_port]} {
                        continue
                    }
                    set clock [get_name [sta::get_property $end startpoint_clock]]
                    if {$clock in $seen} {
                        continue
                    }
                    lappend seen $clock
                    set figure [expr {[[$end path] arrival] - [dict get $edges $clock]}]
                    if {![dict exists $worst $clock]
                        || ($side eq "max" ? $figure > [dict get $worst $clock] : $figure < [dict get $worst $clock])} {
                        dict set worst $clock $figure
                    }
                }
            }
            dict for {clock figure} $worst {
                puts $sink [format "%s\t%s\t%s\t%s\t%s\t%.3f" $pass $corner $name $kind $clock [expr {$figure * 1e12}]]
                dict incr counts $kind
            }
        }
    }
    puts "port_timing: $pass figures: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
}

# Write the figures with the constraints' derates, then without them
# write_timing_model sets the derates aside, so the model is compared with the second set
# and the first shows what the top level's own derates must add.
file mkdir [file dirname $::env(CHECK_OUT)]
set sink [open $::env(CHECK_OUT).part w]
puts $sink "# pass\tcorner\tport\tkind\trelated\tps"
port_figures signoff $corner $sink
unset_timing_derate
report_worst_slack -max
report_worst_slack -min
port_figures nominal $corner $sink
close $sink
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
puts "port_timing: wrote $::env(CHECK_OUT)"
