# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: can't trace clock through [$inst getName] ($master)"
        }
    }
    error "scan_stitch: clock of [[$iterm getInst] getName] is too deep"
}

# Collect the scan flops with their places and clocks
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk_core clk_cfg}} {
        error "scan_stitch: [$inst getName] is clocked from $clock"
    }
    lappend flops [list $inst $x $y $clock]
}
set count [llength $flops]
puts "scan_stitch: $count scan flops"

# Order them along vertical strips, up one strip and down the next
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set strip 4.8
set keyed {}
foreach flop $flops {
    lassign $flop inst x y clock
    set column [expr {int(($x - $core_x0) / $strip)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x $flop]
}
set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]]

# Cut the order into chains whose lengths differ by at most one
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members {}
    foreach entry [lrange $ordered $start [expr {$start + $length - 1}]] {
        lappend members [lindex $entry 3]
    }
    lappend chain_flops $members
    incr start $length
}

# Find or make the net of a port
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Move an output port from its tie cell onto a net
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# Stitch each chain: clk_cfg flops first, then a lockup latch, then clk_core flops
# The latch is transparent while clk_cfg is low, so the last clk_cfg flop's data holds
# for half a cycle past the clk_core edge and clock skew can't race the shift.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set config {}
    set core {}
    foreach flop [lindex $chain_flops $chain] {
        if {[lindex $flop 3] eq "clk_cfg"} {
            lappend config $flop
        } else {
            lappend core $flop
        }
    }
    set previous [port_net $block "scan_in\[$chain\]"]
    set lockup ""
    set elements {}
    foreach flop [concat $config $core] {
        lassign $flop inst x y clock
        if {$clock eq "clk_core" && [llength $config] && $lockup eq ""} {
            set lockup [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            set last [lindex $config end 0]
            [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$lockup findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$lockup findITerm Q] connect $previous
            $lockup setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $lockup setPlacementStatus PLACED
            lappend elements "scan_lockup_$chain"
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        lappend elements [$inst getName]
    }
    drive_port $block "scan_out\[$chain\]" $previous
    set flops_in_chain [expr {[llength $config] + [llength $core]}]
    puts [format "scan_stitch: chain %2d, %d flops (%d on clk_cfg)%s" $chain $flops_in_chain \
        [llength $config] [expr {$lockup ne "" ? ", lockup latch" : ""}]]
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops_in_chain"
    foreach element $elements {
        puts $report "  $element"
    }
}
close $report

# Connect the latches to the supplies
global_connect
