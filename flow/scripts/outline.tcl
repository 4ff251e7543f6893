# Core outline from the netlist

# Read the kit's views and the synthesized netlist
set kit $::env(FLOW_KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $kit/lef/fakeregfile_64x64.lef
read_verilog $::env(OUTLINE_NETLIST)
suppress_message ORD 2011
link_design sra_stage
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "outline: netlist $::env(OUTLINE_NETLIST)"

# Sum the cell and macro areas, each flop counted as its scan twin
# The scan swap after floorplanning turns every DFFHQN into an SDFH and every DFFLQN into
# an SDFL, which is wider, so the outline is sized for the scan netlist.
proc master_area {master} {
    global dbu
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr macros
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> phase size flavor]} {
        set twin [$db findMaster "SDF${phase}${size}_${flavor}"]
        set area [master_area $twin]
    }
    set scan_area [expr {$scan_area + $area}]
}
puts [format "outline: standard cells %.1f um2 synthesized, %.1f um2 with scan flops" $cell_area $scan_area]
puts [format "outline: %d macros, %.1f um2" $macros $macro_area]

# Size the core for 50%% starting utilization at 1.3 to 1
set utilization 0.50
set aspect 1.3
set core_area [expr {($scan_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$height * $aspect}]
puts [format "outline: exact core %.2f x %.2f um, %.0f um2" $width $height $core_area]

# Snap both sides to 2.16 um, a whole number of sites, rows and M1 to M5 tracks
set grid 2.16
set snapped_height [expr {round($height / $grid) * $grid}]
set snapped_width [expr {round($snapped_height * $aspect / $grid) * $grid}]
set snapped_area [expr {$snapped_width * $snapped_height}]
puts [format "outline: core %.2f x %.2f um (aspect %.3f), starting utilization %.1f%%" \
    $snapped_width $snapped_height [expr {$snapped_width / $snapped_height}] \
    [expr {100.0 * ($scan_area + $macro_area) / $snapped_area}]]

# Add the margin for the pins and the ring of end caps
set margin 2.16
puts [format "outline: CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin \
    [expr {$margin + $snapped_width}] [expr {$margin + $snapped_height}]]
puts [format "outline: DIE_AREA = 0 0 %.2f %.2f" [expr {2 * $margin + $snapped_width}] \
    [expr {2 * $margin + $snapped_height}]]
