# Pin regions for the pin placer

source [file join [file dirname [info script]] plan.tcl]

# Fix every pin where the released pin order puts it
# Release 1.2 keeps the pins of release 1.1, so that top level only swaps the views. The
# pin placer would otherwise move the pins that it places with the cells beside them. With
# every pin fixed, a region would hold no pin to place, which stops the pin placer.
if {[info exists ::env(SRA_PIN_ORDER)] && $::env(SRA_PIN_ORDER) ne ""} {
    set file [open $::env(SRA_PIN_ORDER)]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set block [ord::get_db_block]
    set fixed 0
    foreach line $lines {
        if {[string match #* $line] || [string match pin,* $line]} {
            continue
        }
        lassign [split $line ,] name direction side layer position x0 y0 x1 y1
        if {$direction eq "inout"} {
            continue
        }
        if {[$block findBTerm $name] eq "NULL" || ![string is double -strict $y1]
            || [[$block getTech] findLayer $layer] eq "NULL"} {
            error "pin_regions: can't fix '$line' from $::env(SRA_PIN_ORDER)"
        }
        # Draw the pin's shape exactly, since place_pin rounds an odd size in DBU up by one
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set dbu [$block getDbUnitsPerMicron]
        odb::dbBox_create $bpin [[$block getTech] findLayer $layer] [expr {round($x0 * $dbu)}] \
            [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        $bpin setPlacementStatus FIRM
        incr fixed
    }
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$fixed != $signals} {
        error "pin_regions: $::env(SRA_PIN_ORDER) fixes $fixed pins of $signals"
    }
    puts "pin_regions: $fixed pins fixed from $::env(SRA_PIN_ORDER), so no region is set"
    return
}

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
