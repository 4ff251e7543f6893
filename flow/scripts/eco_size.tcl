# ECO procedures on the routed design

set ::eco_scripts [file dirname [file normalize [info script]]]

# Judge setup as the func mode does and hold as both modes do
# Sign-off holds scan_en low in func and high in shift. Setup is timed with scan_en low,
# so that no repair is spent on scan-enable paths that func holds constant. Hold is timed
# with scan_en free, which times every D and SI path at once, so that shift paths keep
# their hold repair.
set ::eco_view ""
proc eco_view {view} {
    if {$view eq $::eco_view} {
        return
    }
    if {$view eq "setup"} {
        set_case_analysis 0 [get_ports scan_en]
    } elseif {$view eq "hold"} {
        if {$::eco_view eq "setup"} {
            unset_case_analysis [get_ports scan_en]
        }
    } else {
        error "eco: unknown view $view"
    }
    set ::eco_view $view
}

proc eco_setup_slack {} {
    eco_view setup
    return [sta::worst_slack_cmd max]
}

proc eco_hold_slack {} {
    eco_view hold
    return [sta::worst_slack_cmd min]
}

# List the pins over their slew limit, with their slack in ps
proc eco_slew_violators {} {
    eco_view hold
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
                dict set pins $pin $slack
            }
        } elseif {[regexp {VIOLATED} $line]} {
            error "eco: can't read the slew report line '$line'"
        }
    }
    return $pins
}

# Find the instance that drives a pin's net, or an empty string when a port drives it
proc eco_driver {pin_name} {
    # The database keeps the backslashes of escaped names, which the timing reports drop
    set iterm [$::eco_block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        return [$iterm getInst]
    }
    if {$iterm ne "NULL"} {
        set net [$iterm getNet]
    } else {
        # An output port is driven by the cell on its net
        set bterm [$::eco_block findBTerm $pin_name]
        if {$bterm eq "NULL"} {
            error "eco: no pin or port $pin_name"
        }
        set net [$bterm getNet]
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
    return ""
}

# List the stronger cells of the same function and threshold flavor, smallest first
# Scan flops may be sized up too: the flow keeps them from synthesis and repair only.
proc eco_stronger {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(\w+)$} $name -> flavor]} {
        return {}
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set lib_cell [lindex [get_lib_cells */$name] 0]
    sta::make_equiv_cells [$lib_cell liberty_library]
    set candidates {}
    foreach equiv [sta::find_equiv_cells $lib_cell] {
        set equiv_name [get_name $equiv]
        if {$equiv_name eq $name || ![string match "*_ASAP7_75t_$flavor" $equiv_name]} {
            continue
        }
        if {[regexp {x1p|xp|DFFHQx4} $equiv_name]} {
            continue
        }
        set equiv_master [[ord::get_db] findMaster $equiv_name]
        if {$equiv_master eq "NULL"} {
            continue
        }
        set equiv_area [expr {[$equiv_master getWidth] * [$equiv_master getHeight]}]
        if {$equiv_area > $area} {
            lappend candidates [list $equiv_area $equiv_name]
        }
    }
    set names {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lappend names [lindex $candidate 1]
    }
    return $names
}

# Size up the driver of each pin over its slew limit until the pin passes or no stronger
# cell is left; a size that worsens the worst setup slack is taken back, and the hold
# repair that follows restores the hold margin
proc eco_size_slew {} {
    set resized 0
    set unfixed {}
    for {set pass 1} {$pass <= 4} {incr pass} {
        set violators [eco_slew_violators]
        if {![dict size $violators]} {
            break
        }
        set drivers [dict create]
        foreach pin [dict keys $violators] {
            set driver [eco_driver $pin]
            if {$driver eq ""} {
                dict set unfixed $pin "driven by a port"
                continue
            }
            dict set drivers [$driver getName] $driver
        }
        set progress 0
        dict for {name driver} $drivers {
            set setup [eco_setup_slack]
            set before [[$driver getMaster] getName]
            foreach candidate [eco_stronger $driver] {
                replace_cell [sta::find_instance $name] $candidate
                if {[eco_setup_slack] < $setup - 1e-12} {
                    replace_cell [sta::find_instance $name] $before
                    continue
                }
                puts "eco: $name $before -> $candidate for slew"
                incr resized
                incr progress
                break
            }
        }
        if {!$progress} {
            break
        }
    }
    foreach pin [dict keys [eco_slew_violators]] {
        if {![dict exists $unfixed $pin]} {
            dict set unfixed $pin "no stronger driver passes"
        }
    }
    dict for {pin reason} $unfixed {
        puts "eco: slew at $pin left: $reason"
    }
    return $resized
}

# Split the nets whose pins stay over the slew limit after sizing: a buffer near the far
# half of the loads takes them over; a split that worsens the worst setup slack is taken back
# A long wire, not a weak driver, keeps these pins over the limit (run P: the scan enable
# of 86 pass-through flops on one BUFx10).
proc eco_split_slew {buffer_cell} {
    set nets [dict create]
    foreach pin [dict keys [eco_slew_violators]] {
        set driver [eco_driver $pin]
        if {$driver eq ""} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] $driver
            }
        }
    }
    set split 0
    set index 0
    dict for {net_name driver} $nets {
        set net [$::eco_block findNet $net_name]
        if {[llength [$net getBTerms]]} {
            continue
        }
        lassign [eco_center $driver] dx dy
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $driver || [$iterm isOutputSignal]} {
                continue
            }
            lassign [eco_center [$iterm getInst]] x y
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
        }
        if {![llength $loads]} {
            continue
        }

        # Take the far half of the loads, or the one load from halfway
        set loads [lsort -real -decreasing -index 0 $loads]
        set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
        set pins {}
        set sx 0.0
        set sy 0.0
        foreach load $far {
            lassign $load distance x y iterm
            set sx [expr {$sx + $x / [llength $far]}]
            set sy [expr {$sy + $y / [llength $far]}]
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {[llength $loads] == 1} {
            set sx [expr {($sx + $dx) / 2.0}]
            set sy [expr {($sy + $dy) / 2.0}]
        }
        set setup [eco_setup_slack]
        set name "eco_split_$index"
        incr index
        insert_buffer -net [sta::find_net $net_name] -load_pins $pins -buffer_cell $buffer_cell \
            -location [list $sx $sy] -buffer_name $name -net_name "${name}_net"
        if {[eco_setup_slack] < $setup - 1e-12} {
            remove_buffers [list $name]
            continue
        }
        puts [format "eco: %s takes %d of %d loads of %s at %.1f %.1f for slew" $name [llength $far] \
            [llength $loads] $net_name $sx $sy]
        incr split
    }
    return $split
}

# Swap the cells on setup paths short of the margin from LVT to their SLVT twins
# The twins have the same outline, pins and metal, and differ only in the implant layers,
# so the routed wires and their parasitics stay as they are and no routing follows. A
# swap that takes the worst hold slack below the hold margin, or lower where it was below
# already, is taken back.
proc eco_swap_vt {margin hold_margin} {
    set swapped 0
    set reverted 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        eco_view setup
        set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $margin]
        if {![llength $ends]} {
            break
        }
        # Take the cell names first: the paths are freed once a swap changes the timing
        set paths {}
        foreach path_end $ends {
            set cells {}
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
                    continue
                }
                lappend cells [get_full_name [$pin instance]]
            }
            lappend paths $cells
        }
        set progress 0
        foreach cells $paths {
            foreach name $cells {
                set inst [$::eco_block findInst [string map {[ \\[ ] \\]} $name]]
                if {$inst eq "NULL"} {
                    error "eco: no instance $name"
                }

                # Leave flops and latches: a faster flop takes hold from its scan path
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
                    continue
                }
                if {[[ord::get_db] findMaster $twin] eq "NULL"} {
                    continue
                }

                # Swap one cell at a time, so that a cell on a short path stays alone
                set hold [eco_hold_slack]
                replace_cell [sta::find_instance [$inst getName]] $twin
                if {[eco_hold_slack] < min($hold_margin * 1e-12, $hold)} {
                    replace_cell [sta::find_instance [$inst getName]] $master
                    incr reverted
                    continue
                }
                puts "eco: [$inst getName] $master -> $twin for setup"
                incr swapped
                incr progress
            }
        }
        if {!$progress} {
            break
        }
    }
    puts "eco: $swapped cells swapped to SLVT, $reverted swaps taken back for hold"
    eco_view setup
    return $swapped
}

# Swap the drivers of pins over their slew limit from LVT to their SLVT twins, which
# drive harder from the same outline, pins and metal; a swap that takes the worst hold
# slack below the margin is taken back
proc eco_swap_vt_slew {hold_margin} {
    set swapped 0
    foreach pin [dict keys [eco_slew_violators]] {
        set driver [eco_driver $pin]
        if {$driver eq ""} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
            continue
        }
        set hold [eco_hold_slack]
        replace_cell [sta::find_instance [$driver getName]] $twin
        if {[eco_hold_slack] < min($hold_margin * 1e-12, $hold)} {
            replace_cell [sta::find_instance [$driver getName]] $master
            continue
        }
        puts "eco: [$driver getName] $master -> $twin for slew"
        incr swapped
    }
    return $swapped
}

# Extract a database file in a session of its own and read its parasitics at each corner,
# then time the built tree
# The session that extracts drops the router's patches from its wires, so it writes nothing.
proc eco_read_extracted {odb spef log} {
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set script [file join $::eco_scripts eco_extract.tcl]
    exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$spef $openroad -exit -no_init -no_splash \
        -threads 4 $script >& $log
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    eco_view hold
    set ::clock_tree_built 1
    read_sdc $::env(SRA_SDC_FILE)
    set_propagated_clock [all_clocks]
    set ::eco_view hold
}

# Route the listed nets of a database file again, in a session of its own
# The clock roots route at double spacing (a non-default rule) and taper at their pins.
# Seen with the rule, the router finds spacing markers on their old wires against the
# supply rails that it can mend only by moving the roots, so it runs every pass, and it
# writes them back without their tapers. So the router sees them without the rule, and
# their wires are kept in detached copies and put back after the route. New wires beside
# them keep the LEF's spacing, which sign-off holds them to.
proc eco_route_session {} {
    foreach name {ECO_ROUTE_ODB ECO_ROUTE_NETS ECO_ROUTE_RESULT ECO_ROUTE_DRC ECO_ROUTE_MAZE SRA_ECO_ROUTE_PASSES} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "eco_route: $name is not set"
        }
    }
    read_db $::env(ECO_ROUTE_ODB)
    set block [ord::get_db_block]

    # Remove the wires of the listed nets
    set file [open $::env(ECO_ROUTE_NETS)]
    set names [split [string trim [read $file]] "\n"]
    close $file
    set listed [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: no net $name"
        }
        dict set listed $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Set aside the rule and wires of the other clock roots
    set set_aside {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [dict exists $listed [$net getName]]
            || [$net getWire] eq "NULL"} {
            continue
        }
        set holder [odb::dbNet_create $block eco_set_aside_[llength $set_aside]]
        set copy [odb::dbWire_create $holder]
        $copy append [$net getWire]
        $copy detach
        odb::dbNet_destroy $holder
        lappend set_aside [list $net $copy [$net getNonDefaultRule]]
        $net setNonDefaultRule NULL
    }
    puts "eco_route: [llength $names] nets to route, wires of [llength $set_aside] clock roots set aside"

    # Route, keeping every other net's wires and guides
    detailed_route -output_drc $::env(ECO_ROUTE_DRC) -output_maze $::env(ECO_ROUTE_MAZE) \
        -droute_end_iter $::env(SRA_ECO_ROUTE_PASSES) -verbose 1

    foreach entry $set_aside {
        lassign $entry net copy rule
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
        $net setNonDefaultRule $rule
    }
    write_db $::env(ECO_ROUTE_RESULT)
    puts "eco_route: wrote $::env(ECO_ROUTE_RESULT)"
}

# Find an instance's centre in um
proc eco_center {inst} {
    set box [$inst getBBox]
    set dbu [$::eco_block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
