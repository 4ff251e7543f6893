# Post-placement checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Read the constraints again with an unmatched name as an error
# OpenSTA only warns when a query matches nothing. The queries live in the sta namespace
# and are imported into the global one, so both names are wrapped for the reading.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
    rename ::sta::$query ::sta::${query}_unchecked
    proc ::sta::$query {args} [string map [list QUERY $query] {
        set found [QUERY_unchecked {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
    if {[namespace which -command ::$query] ne ""} {
        rename ::$query ""
    }
    interp alias {} ::$query {} ::sta::$query
}
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
    lappend failures "constraints: $message"
}
foreach query $queries {
    interp alias {} ::$query {}
    rename ::sta::$query ""
    rename ::sta::${query}_unchecked ::sta::$query
    namespace eval :: [list namespace import -force ::sta::$query]
}
puts "place_check: constraints read again from $::env(FLOW_SDC)"

# Look for unconstrained endpoints, unclocked registers, loops and ports without delays
if {![check_setup -verbose]} {
    report_checks -unconstrained -path_delay max -group_path_count 10 -format end
    lappend failures "timing: check_setup is not clean"
}
puts "place_check: check_setup done"

# Check each macro: placed and fixed, on the manufacturing grid, inside the core,
# R0 or MY, and clear of every other macro
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name is outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "place_check: [llength $macros] macros checked"

# Connect the supplies of the cells that placement added
global_connect

# Look for supply pins that are on no supply net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            if {$open < 10} {
                puts "place_check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
            incr open
        }
    }
}
if {$open > 0} {
    lappend failures "supply: $open supply pins on no supply net"
}
puts "place_check: $open supply pins unconnected"

# Check that the grid is whole
# The platform gives M8 and M9 no resistance, which the grid checker needs. Cells are not
# on their rows before legalisation, so the grid is checked as in floorplanning.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid: $net: $message"
    }
}

# Check that the grid's M4 to M5 vias land on every macro's supply pins
set landings [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                dict lappend landings $net_name [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            }
        }
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set count 0
        foreach point [expr {[dict exists $landings $net_name] ? [dict get $landings $net_name] : {}}] {
            lassign $point x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                incr count
            }
        }
        if {$count == 0} {
            lappend failures "grid: $net_name does not reach [$inst getName]"
        }
    }
}
puts "place_check: grid checked, [llength $macros] macros reached"

# Stop the flow on any failure
if {[llength $failures]} {
    foreach failure $failures {
        puts "place_check: FAIL: $failure"
    }
    error "place_check: [llength $failures] failures"
}
puts "place_check: pass"
