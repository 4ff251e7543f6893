# Floorplan and scan check

# Count the failures as they are found
set failures 0
proc fail {message} {
    global failures
    puts "check_floorplan: FAIL: $message"
    incr failures
}

# Read the flow settings, flow/config.mk unless CHECK_CONFIG names others
set project [file dirname [file dirname [file normalize [info script]]]]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$project/flow/config.mk"}]
set settings [dict create]
set file [open $config_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
puts "check_floorplan: settings from $config_file"

# Read the placed database that CHECK_ODB names
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "check_floorplan: FAIL: no database (set CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $project/flow/scripts/plan.tcl
puts "check_floorplan: design $::env(CHECK_ODB)"

# Check the routing layers in the settings
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
        fail "$name must be $value"
    }
}

# Check the outline: 1.3 to 1
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.3) > 0.02} {
    fail [format "core aspect ratio %.3f, not 1.3" $aspect]
}
puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# Check the utilisation: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check_floorplan: utilisation %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization > 60.0} {
    fail [format "utilisation %.1f%% is over 60%%, which leaves too little room for the tree and repair" $utilization]
}

# Check the macros: count, orientation and the 2 by 3 block of each pipe
set bank_pattern {^pipes\[(\d+)\]\.banks\[(\d+)\]\.memory\.macro$}
# Expect two copies of ceil(INDICES / 64) banks in each of the four pipes
set indices [dict get $settings INDICES]
set expected_macros [expr {8 * (($indices + 63) / 64)}]
if {[llength $macros] != $expected_macros} {
    fail "[llength $macros] macros, expected $expected_macros for $indices indices"
}
set boxes [dict create]
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] ne $plan::macro_master} {
        fail "$name is a [[$inst getMaster] getName]"
        continue
    }
    if {![regexp $bank_pattern $name -> pipe memory]} {
        fail "can't tell pipe and bank from $name"
        continue
    }
    set copy [expr {$memory / $plan::banks}]
    set bank [expr {$memory % $plan::banks}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    dict set boxes $pipe $copy $bank [list $x0 $y0 $x1 $y1]
    set expected [expr {$copy == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], copy [expr {$copy ? "B" : "A"}] must be $expected"
    }
    set column_x0 [plan::column_x $pipe]
    set column_x1 [expr {$column_x0 + $plan::pipe_column}]
    if {$x0 < $column_x0 - 0.01 || $x1 > $column_x1 + 0.01} {
        fail "$name lies outside the column of pipe $pipe"
    }
    if {$y0 < $plan::south_top - 0.01 || $y1 > $plan::macro_top + 0.01} {
        fail "$name lies outside the macro band"
    }
}
dict for {pipe copies} $boxes {
    if {[dict size $copies] != 2} {
        fail "pipe $pipe has banks of [dict size $copies] copies"
        continue
    }
    lassign [dict get $copies 0 0] a_x0 - a_x1
    lassign [dict get $copies 1 0] b_x0 - b_x1
    set channel [expr {$b_x0 - $a_x1}]
    if {$channel < $plan::channel - 0.1 || $channel < 18.0} {
        fail [format "pipe %d channel is %.2f um, less than %.1f" $pipe $channel [expr {max($plan::channel, 18.0)}]]
    }
    foreach copy {0 1} {
        for {set bank 1} {$bank < $plan::banks} {incr bank} {
            lassign [dict get $copies $copy [expr {$bank - 1}]] upper_x0 upper_y0
            lassign [dict get $copies $copy $bank] lower_x0 - - lower_y1
            if {abs($upper_x0 - $lower_x0) > 0.01 || $upper_y0 < $lower_y1 - 0.01} {
                fail "pipe $pipe copy $copy: bank [expr {$bank - 1}] is not above bank $bank"
            }
        }
    }
}
puts "check_floorplan: [llength $macros] macros in [dict size $boxes] pipe blocks"

# Check the keep-outs: no row within the halo around a macro, and once the cells are
# legalised, no cell either (global placement still lets cells overlap)
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) - 1}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) - 1}]
set legal [expr {![catch {check_placement} message]}]
set rows_in 0
set cells_in 0
foreach macro $macros {
    set box [$macro getBBox]
    set kx0 [expr {[$box xMin] - $halo_x}]
    set ky0 [expr {[$box yMin] - $halo_y}]
    set kx1 [expr {[$box xMax] + $halo_x}]
    set ky1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $kx1 && [$row_box xMax] > $kx0 && [$row_box yMin] < $ky1 && [$row_box yMax] > $ky0} {
            if {$rows_in < 5} {
                fail "row [$row getName] runs into the keep-out of [$macro getName]"
            }
            incr rows_in
        }
    }
    if {!$legal} {
        continue
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $kx1 && [$cell xMax] > $kx0 && [$cell yMin] < $ky1 && [$cell yMax] > $ky0} {
            if {$cells_in < 5} {
                fail "[$inst getName] lies in the keep-out of [$macro getName]"
            }
            incr cells_in
        }
    }
}
if {$rows_in + $cells_in > 10} {
    fail "[expr {$rows_in + $cells_in - 10}] more rows and cells in macro keep-outs"
}
if {$legal} {
    puts "check_floorplan: keep-outs of $halo_x by $halo_y dbu checked on rows and legalised cells"
} else {
    puts "check_floorplan: keep-outs of $halo_x by $halo_y dbu checked on rows (note: cells are not legalised yet, so they are not judged)"
}

# Check the pins: side, layer and, on the north edge, the pipe's column
set die [$block getDieArea]
set sides {
    {upd*} top {M5 M7}
    {rsp*} top {M5 M7}
    {dma_in*} left {M4 M6}
    {dma_out*} right {M4 M6}
    {snap*} bottom {M5 M7}
    {cfg*} bottom {M5 M7}
    {clk*} bottom {M5 M7}
    {rst*} bottom {M5 M7}
    {scan*} bottom {M5 M7}
}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern expected layers} $sides {
        if {[string match $pattern $name]} {
            set side $expected
            break
        }
    }
    if {$side eq ""} {
        fail "pin $name has no side in the plan"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $side {
            top {set on_side [expr {[$box yMax] == [$die yMax]}]}
            bottom {set on_side [expr {[$box yMin] == [$die yMin]}]}
            left {set on_side [expr {[$box xMin] == [$die xMin]}]}
            right {set on_side [expr {[$box xMax] == [$die xMax]}]}
        }
        if {!$on_side} {
            fail "pin $name is not on the $side edge"
        }
        if {$layer ni $layers} {
            fail "pin $name is on $layer, the $side edge takes $layers"
        }
        set y_um [expr {$y / double($dbu)}]
        if {$side in {left right} && $y_um > $plan::south_top && $y_um < $plan::macro_top && $layer ne "M6"} {
            fail "pin $name crosses the macro band on $layer, not M6"
        }
        if {[regexp {^(?:upd|rsp)(\d)_} $name -> pipe]} {
            set x_um [expr {$x / double($dbu)}]
            set column_x0 [plan::column_x $pipe]
            if {$x_um < $column_x0 || $x_um > $column_x0 + $plan::pipe_column} {
                fail [format "pin %s at x %.2f is not above the column of pipe %d" $name $x_um $pipe]
            }
        }
    }
    incr checked
}
puts "check_floorplan: $checked pins checked"

# Check the supply pins and the top layers: M8 and M9 carry power only, pins on M9
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no supply net $net_name"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {![llength $pin_layers] || [lsort -unique $pin_layers] ne "M9"} {
        fail "$net_name pins are on [lsort -unique $pin_layers], not M9"
    }
}
# Decode the routed wires, which a placed database doesn't have yet
set top_signal 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
                incr top_signal
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            incr top_signal
        }
    }
}
if {$top_signal} {
    fail "$top_signal signal shapes above M7"
}
puts "check_floorplan: supply pins and top layers checked"

# Require scan flops only
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
    if {[string match SDF* $master]} {
        lappend scan_flops [$inst getName]
    }
}

# Trace a net through buffers and inverters to the scan inputs it drives
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Trace a clock pin back to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set input [$inst findITerm A]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
    }
    return ""
}

# Follow the 16 chains from scan_in to scan_out
set chains 16
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clock ""
    set ended 0
    while {!$ended} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or stops after $length flops at [$net getName] ([llength $loads] scan loads: [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}])"
            break
        }
        lassign [lindex $loads 0] kind element
        switch $kind {
            port {
                if {$element ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on $element"
                }
                set ended 1
            }
            latch {
                set clock latch
                set net [[$element findITerm Q] getNet]
            }
            flop {
                set name [$element getName]
                if {[dict exists $visited $name]} {
                    fail "chain $chain passes $name twice"
                    break
                }
                dict set visited $name $chain
                set domain [clock_port [$element findITerm CLK]]
                if {$clock eq "clk_cfg" && $domain eq "clk_core"} {
                    fail "chain $chain passes from clk_cfg to clk_core at $name without a lockup latch"
                }
                set clock $domain
                incr length
                set net [[$element findITerm QN] getNet]
            }
        }
    }
    lappend lengths $length
}
puts "check_floorplan: chain lengths $lengths"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    fail "chain lengths differ by [expr {$longest - $shortest}]"
}
if {[dict size $visited] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
}
puts "check_floorplan: [dict size $visited] of [llength $scan_flops] scan flops on $chains chains"

# Check that scan_en reaches the test enable of every clock gate and scan flop
set enabled [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            dict set enabled [$inst getName] 1
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match SDF* $master]} {
        if {![dict exists $enabled [$inst getName]]} {
            fail "SE of [$inst getName] is not on scan_en"
        }
        if {[string match ICG* $master]} {
            incr gates
        }
    }
}
puts "check_floorplan: scan_en reaches $gates clock gates and [llength $scan_flops] scan flops"

# Report the verdict
if {$failures} {
    puts "check_floorplan: $failures failure(s)"
    exit 1
}
puts "check_floorplan: pass"
exit 0
