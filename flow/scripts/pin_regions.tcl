# Pin regions for the pin placer

source [file join [file dirname [info script]] plan.tcl]

# List the block's pins that match a pattern
proc pins_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "pin_regions: no pin matches $pattern"
    }
    return $names
}

# Put each pipe's update and response pins above its column, pipes 0 to 3 from west to east
for {set pipe 0} {$pipe < $plan::pipes} {incr pipe} {
    set x0 [plan::column_x $pipe]
    set x1 [expr {$x0 + $plan::pipe_column}]
    set names [concat [pins_matching "upd${pipe}_*"] [pins_matching "rsp${pipe}_*"]]
    set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $x0 $x1]
    puts [format "pin_regions: pipe %d, %d pins on the north edge from x %.2f to %.2f" $pipe [llength $names] $x0 $x1]
}

# Put the configuration slave on the west half and the snapshot stream on the east half
# of the south edge, beside the clock and scan pins
set middle [expr {($plan::core_x0 + $plan::core_x1) / 2.0}]
set names [pins_matching "cfg_*"]
set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $plan::core_x0 [expr {$middle - 3.0}]]
puts "pin_regions: [llength $names] configuration pins on the south edge, west half"
set names [pins_matching "snap_*"]
set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" [expr {$middle + 3.0}] $plan::core_x1]
puts "pin_regions: [llength $names] stream pins on the south edge, east half"
