# Outline and utilization check

# Find the inputs
set project [file dirname [file dirname [file normalize [info script]]]]
set kit [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "$project/build/kit/asap7"}]
foreach {name what} {CHECK_ODB "final database" CHECK_NETLIST "synthesized netlist"} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "check_outline: FAIL: no $what (set $name)"
        exit 1
    }
}
if {![file isdirectory $kit]} {
    puts "check_outline: FAIL: no kit copy at $kit"
    exit 1
}

# Sum the starting areas with the flow's own outline script
# It runs in a session of its own, because it links the netlist in place of a database.
set command [list env FLOW_KIT=$kit OUTLINE_NETLIST=$::env(CHECK_NETLIST) \
    openroad -exit -no_init -no_splash -threads 4 $project/flow/scripts/outline.tcl]
if {[catch {exec {*}$command 2>@1} output]} {
    set errors [lsearch -all -inline -regexp [split $output \n] {^(Error|\[ERROR)}]
    puts "check_outline: FAIL: flow/scripts/outline.tcl stopped: [lindex $errors 0]"
    exit 1
}
set scan_area ""
set macro_area ""
foreach line [split $output \n] {
    regexp {^outline: standard cells [\d.]+ um2 synthesized, ([\d.]+) um2 with scan flops} $line -> scan_area
    regexp {^outline: \d+ macros, ([\d.]+) um2} $line -> macro_area
    if {[regexp {^outline: core } $line]} {
        puts "check_outline: derived [string range $line 9 end]"
    }
}
if {$scan_area eq "" || $macro_area eq ""} {
    puts "check_outline: FAIL: no cell or macro area in the output of flow/scripts/outline.tcl"
    exit 1
}
puts "check_outline: netlist $::env(CHECK_NETLIST), cells $scan_area um2 with scan flops, macros $macro_area um2"

# Measure the core of the final database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$width * $height}]
set aspect [expr {$width / $height}]
puts [format "check_outline: design %s, core %.2f x %.2f um, %.0f um2, aspect %.4f" \
    $::env(CHECK_ODB) $width $height $core_area $aspect]

# Derive the tolerances from the 2.16 um grid that the outline is snapped to
# The height is rounded to the grid first and the width then to 1.3 times the height, so the
# width misses by up to half a step (aspect off by grid/2/height). Both roundings move the
# area by up to grid/height + grid/2/width of itself, which moves the utilization alike.
set grid 2.16
set aspect_tolerance [expr {$grid / 2 / $height}]
set area_tolerance [expr {$grid / $height + $grid / 2 / $width}]
set utilization_tolerance [expr {50.0 * $area_tolerance}]
set failures 0

# Judge the aspect ratio against 1.3 to 1
puts [format "check_outline: aspect %.4f, target 1.3 within %.4f" $aspect $aspect_tolerance]
if {abs($aspect - 1.3) > $aspect_tolerance} {
    puts "check_outline: FAIL: aspect ratio off 1.3"
    incr failures
}

# Judge the starting utilization against 50%
set start [expr {100.0 * ($scan_area + $macro_area) / $core_area}]
puts [format "check_outline: starting utilization %.2f%%, target 50%% within %.2f points" $start $utilization_tolerance]
if {abs($start - 50.0) > $utilization_tolerance} {
    puts "check_outline: FAIL: starting utilization off 50%"
    incr failures
}

# Report the final utilization, fill and decap left out
set cell_area 0.0
set tap_area 0.0
set final_macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set final_macro_area [expr {$final_macro_area + $area}]
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "check_outline: final cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $final_macro_area]
puts [format "check_outline: final utilization %.2f%% (%.2f%% without taps)" \
    [expr {100.0 * ($cell_area + $tap_area + $final_macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $final_macro_area) / $core_area}]]

# Report the verdict
if {$failures} {
    puts "check_outline: $failures failure(s)"
    exit 1
}
puts "check_outline: pass"
exit 0
