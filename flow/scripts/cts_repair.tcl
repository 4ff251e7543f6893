# Clock tree completion and timing repair

set block [ord::get_db_block]

# Find where an instance's pin or centre stands, in um
proc center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the port at the top of a clock net, through buffers only, or nothing
proc buffered_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Make a sibling of a clock buffer, on the same input net, that drives the given pins
# from near the given point (um); the legaliser finds it a site
proc sibling_buffer {buffer suffix iterms x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sibling [odb::dbInst_create $block [$buffer getMaster] "clkbuf_$suffix"]
    set net [odb::dbNet_create $block "clknet_$suffix"]
    $net setSigType CLOCK
    [$sibling findITerm A] connect [[$buffer findITerm A] getNet]
    [$sibling findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $sibling setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $sibling setPlacementStatus PLACED
    return $sibling
}

# List the leaves of each clock's register tree: nets that a tree buffer drives, that
# clock scan flops, and that reach the port through buffers only (no clock gate)
set leaves [dict create]
foreach net [$block getNets] {
    set driver "NULL"
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$driver eq "NULL" || !$flops || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set root [buffered_root $net]
    if {$root ne ""} {
        dict lappend leaves $root [list $net {*}[center [[$driver getInst] getBBox]]]
    }
}
dict for {root nets} $leaves {
    puts "cts_repair: $root has [llength $nets] register leaves"
}

# Find the buffer that drives a clock buffer's input, or nothing at the root
proc parent_buffer {buffer} {
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
            if {[string match BUF* [[$parent getMaster] getName]]} {
                return $parent
            }
        }
    }
    return ""
}

# Hang the register files' clock gates on buffers of their own
# Each register file's tap is the register tree buffer SRA_GATE_TREE_LEVELS levels above the
# leaf nearest it, so that the register file is clocked ahead of its registers by the
# planned offset, the gate's delay included. Register files that share a tap share a
# sibling of it, on the same input net: at three levels a sibling for each of the 24
# register files put 12 more loads on each first-level net and made every register below
# it 11 ps later at SS, which the input ports' paths to the clock gates near the root lose.
# At two levels the offset was 13 to 40 ps at SS at the clock tree stage, and routing took
# up to 21 ps of it (run X: one register file 5.8 ps behind its registers at SS).
set levels $::env(SRA_GATE_TREE_LEVELS)
set gates [dict create]
foreach entry $::gate_clock_pins {
    lassign $entry inst_name pin gate_name net_name
    dict lappend gates $inst_name [list $gate_name $net_name]
}
set taps [dict create]
dict for {inst_name entries} $gates {
    set inst [$block findInst $inst_name]
    set gate_iterms {}
    set gx 0.0
    set gy 0.0
    foreach entry $entries {
        set gate [$block findInst [lindex $entry 0]]
        lappend gate_iterms [$gate findITerm CLK]
        lassign [center [$gate getBBox]] x y
        set gx [expr {$gx + $x / [llength $entries]}]
        set gy [expr {$gy + $y / [llength $entries]}]
    }
    set root [lindex $entries 0 1]
    if {![dict exists $leaves $root]} {
        error "cts_repair: no register tree under $root for $inst_name"
    }
    set best ""
    set best_distance 1e9
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set tap [$iterm getInst]
        }
    }
    for {set level 0} {$level < $levels} {incr level} {
        set parent [parent_buffer $tap]
        if {$parent eq ""} {
            error "cts_repair: the tree above [$tap getName] has fewer than $levels levels"
        }
        set tap $parent
    }
    dict lappend taps [$tap getName] [list $inst_name $gate_iterms $gx $gy]
    puts [format "cts_repair: %s gated by %s, tapped at %s %d levels above its leaf %.1f um away" \
        $inst_name [join [lmap entry $entries {lindex $entry 0}]] [$tap getName] $levels $best_distance]
}

# Place each sibling beside the tree buffer that it copies
# Placed beside the gates, it hung a long wire on the tree's net: in run W that gave
# 61.8 ps of slew at TT at its input. Beside its twin the long wire is its own output's.
# A sibling serves at most SRA_GATE_SHARE register files, the nearest ones together. At the
# clock tree stage one sibling for five register files left the furthest 19 ps ahead at
# SS and the nearest 57; three at most gave 31.6 to 58.9 ps and moved the registers 4 ps.
set share $::env(SRA_GATE_SHARE)
set index 0
dict for {tap_name users} $taps {
    set tap [$block findInst $tap_name]
    lassign [center [$tap getBBox]] x y
    while {[llength $users]} {
        lassign [lindex $users 0] first_name first_iterms fx fy
        set ranked [lsort -real -index 0 [lmap user [lrange $users 1 end] {
            list [expr {abs([lindex $user 2] - $fx) + abs([lindex $user 3] - $fy)}] $user
        }]]
        set group [list [lindex $users 0]]
        foreach entry [lrange $ranked 0 [expr {$share - 2}]] {
            lappend group [lindex $entry 1]
        }
        set users [lmap user $users {if {$user in $group} continue; set user}]
        set iterms {}
        foreach user $group {
            lappend iterms {*}[lindex $user 1]
        }
        set buffer [sibling_buffer $tap gate_$index $iterms $x $y]
        puts [format "cts_repair: %s, a sibling of %s, clocks the gates of %s" \
            [$buffer getName] $tap_name [join [lmap user $group {lindex $user 0}]]]
        incr index
    }
}
puts "cts_repair: [dict size $gates] register files' clock gates on $index sibling buffers, $levels levels above their leaves"

# Give flops far from their leaf buffer a sibling buffer of their own
# The tree builder hangs a gated clock's sinks on leaves by count: on run M it drove
# FIFO flops of pipe 0, which placement had put beside their data source, from a leaf
# 100 um away (184 ps of clock slew at TT).
set reach $::env(SRA_CLOCK_REACH)
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [center [$driver getBBox]] dx dy
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver || ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [center [$inst getBBox]] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
            lappend far [list $iterm $x $y]
        }
    }

    # Group the far flops that lie within half the reach of each other
    while {[llength $far]} {
        lassign [lindex $far 0] seed sx sy
        set group {}
        set rest {}
        foreach entry $far {
            lassign $entry iterm x y
            if {abs($x - $sx) + abs($y - $sy) <= $reach / 2.0} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set gx 0.0
        set gy 0.0
        set iterms {}
        foreach entry $group {
            lassign $entry iterm x y
            set gx [expr {$gx + $x / [llength $group]}]
            set gy [expr {$gy + $y / [llength $group]}]
            lappend iterms $iterm
        }
        set buffer [sibling_buffer $driver reach_$split $iterms $gx $gy]
        puts [format "cts_repair: %d flops %.1f um from %s hung on its sibling %s" \
            [llength $group] [expr {abs($gx - $dx) + abs($gy - $dy)}] [$driver getName] [$buffer getName]]
        incr split
    }
}
puts "cts_repair: $split sibling buffers for flops beyond $reach um"
global_connect

# Time the built tree: read the constraints again, which puts the port delays on the
# registers' mean arrival, and propagate the clocks
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SRA_SDC_FILE)
set_propagated_clock [all_clocks]
puts "cts_repair: constraints read again from $::env(SRA_SDC_FILE)"

# Report the tree before repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Let hold repair use the kit's delay cells
# The platform bars every *xp* cell to ease pin access, the delay cells among them, so hold
# repair strings BUFx2 cells of about 10 ps each at FF where one delay cell would do.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Repair setup and hold at both corners
repair_timing_helper

# Legalise the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired design
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "cts_repair: done"
