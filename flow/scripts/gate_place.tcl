# Register file clock gates

# Find the clock gate that drives a register file's clock pin
proc pin_gate {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "gate_place: [$inst getName]/$pin is on no net"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                error "gate_place: [$inst getName]/$pin is driven by [[$gate getMaster] getName], not a clock gate"
            }
            return $gate
        }
    }
    error "gate_place: [$inst getName]/$pin has no driver"
}

# Find the first free spot for a cell in a row, walking from one end of the row
# Taps stand at the row ends beside the macros, so the walk steps over fixed cells.
proc free_spot {block row width from_west} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
            continue
        }
        set ibox [$inst getBBox]
        if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]
            && [$ibox xMax] > [$box xMin] && [$ibox xMin] < [$box xMax]} {
            lappend fixed [list [$ibox xMin] [$ibox xMax]]
        }
    }
    set steps [expr {([$box xMax] - [$box xMin] - $width) / $site}]
    for {set step 0} {$step <= $steps} {incr step} {
        if {$from_west} {
            set x [expr {[$box xMin] + $step * $site}]
        } else {
            set x [expr {[$box xMax] - $width - $step * $site}]
        }
        set clear 1
        foreach span $fixed {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
    error "gate_place: no free site in row [$row getName]"
}

# Find the row segment beside a pin edge, in the row that holds a height
proc pin_row {block y edge_x facing_east} {
    set best "NULL"
    set best_gap 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set gap [expr {$facing_east ? [$box xMin] - $edge_x : $edge_x - [$box xMax]}]
        if {$gap >= 0 && $gap < $best_gap} {
            set best $row
            set best_gap $gap
        }
    }
    if {$best eq "NULL"} {
        error "gate_place: no row beside the pin edge at ([expr {$edge_x / 1000.0}], [expr {$y / 1000.0}])"
    }
    return $best
}

# Size the gates for the register file's clock pin
# A clock pin loads 25 fF, which ICGx1 drives with 195 ps of slew at TT against the clock
# limit of 60 ps. ICGx8DC gives 27 ps.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
    error "gate_place: the kit has no ICGx8DC_ASAP7_75t_L"
}

# Place each register file's two gates in the rows beside its clock pins
# The read gate takes the row of rclk and the write gate the row below. Both are fixed (FIRM),
# so that the gate's delay and its wire to the pin are the same for every register file.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set facing_east [expr {[$inst getOrient] eq "MY"}]
    set pin_box [[$inst findITerm rclk] getBBox]
    set edge_x [expr {$facing_east ? [$pin_box xMax] : [$pin_box xMin]}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach pin {rclk wclk} y [list $pin_y [expr {$pin_y - $row_height}]] {
        set gate [pin_gate $inst $pin]
        $gate swapMaster $gate_master
        set row [pin_row $block $y $edge_x $facing_east]
        set width [[$gate getMaster] getWidth]
        set x [free_spot $block $row $width $facing_east]
        $gate setOrient [$row getOrient]
        $gate setLocation $x [[$row getBBox] yMin]
        $gate setPlacementStatus FIRM
        puts [format "gate_place: %s for %s/%s at (%.3f, %.3f), %.2f um from the pin edge" \
            [$gate getName] [$inst getName] $pin [expr {$x / double($dbu)}] \
            [expr {[[$row getBBox] yMin] / double($dbu)}] \
            [expr {abs(($facing_east ? $x : $x + $width) - $edge_x) / double($dbu)}]]
        incr placed
    }
}
if {$placed != 48} {
    error "gate_place: placed $placed register file clock gates, expected 48"
}
puts "gate_place: $placed register file clock gates placed"
