# Fixed pin placement

source [file join [file dirname [info script]] plan.tcl]

# Find the free track heights on a horizontal layer between y0 and y1, off the M6 straps
proc free_tracks {layer y0 y1} {
    set clearance 0.1
    if {$layer eq "M4"} {
        set offset 0.012
        set pitch 0.048
    } else {
        set offset 0.016
        set pitch 0.064
    }
    set tracks {}
    for {set y [expr {$offset + ceil(($y0 - $offset) / $pitch) * $pitch}]} {$y <= $y1} {set y [expr {$y + $pitch}]} {
        if {$layer eq "M6"} {
            set phase [expr {fmod($y - $plan::core_y0 - $plan::m6_offset, $plan::m6_pitch)}]
            if {$phase < 0} {
                set phase [expr {$phase + $plan::m6_pitch}]
            }
            set pair [expr {2 * $plan::m6_width + $plan::m6_spacing}]
            if {$phase > -$clearance && $phase < $pair + $clearance} {
                continue
            }
            if {$phase > $plan::m6_pitch - $clearance} {
                continue
            }
        }
        lappend tracks [format %.3f $y]
    }
    return $tracks
}

# Place bit i of the input bus on the west edge and of the output bus on the east edge at
# one height, spread evenly over the free tracks of the layers, taken in turn
proc place_bus {inputs outputs y0 y1 layers} {
    set count [llength $inputs]
    set per_layer [expr {int(ceil($count / double([llength $layers])))}]
    set heights {}
    foreach layer $layers {
        set tracks [free_tracks $layer $y0 $y1]
        if {[llength $tracks] < $per_layer} {
            error "pins: $per_layer pins don't fit on $layer between $y0 and $y1"
        }
        set step [expr {[llength $tracks] / double($per_layer)}]
        set chosen {}
        for {set i 0} {$i < $per_layer} {incr i} {
            lappend chosen [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
        }
        dict set heights $layer $chosen
    }
    set length 0.3
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set y [lindex [dict get $heights $layer] [expr {$i / [llength $layers]}]]
        set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
        place_pin -pin_name [lindex $inputs $i] -layer $layer -location [list 0 $y] \
            -pin_size [list $length $width] -force_to_die_boundary
        place_pin -pin_name [lindex $outputs $i] -layer $layer -location [list $plan::die_x1 $y] \
            -pin_size [list $length $width] -force_to_die_boundary
    }
    puts [format "pins: %d pass-through bits between y %.2f and %.2f on %s" $count $y0 $y1 $layers]
}

# List the pass-through bits, north to south
set inputs {}
set outputs {}
lappend inputs dma_in_valid
lappend outputs dma_out_valid
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend inputs "dma_in_side\[$bit\]"
    lappend outputs "dma_out_side\[$bit\]"
}
for {set bit 511} {$bit >= 0} {incr bit -1} {
    lappend inputs "dma_in_data\[$bit\]"
    lappend outputs "dma_out_data\[$bit\]"
}

# Split them over the bands
# The macros block M1 to M4, so only 80 bits a bank (about a fifth of the band's free M6
# tracks) cross the macro band, on M6 between the straps. The rest run on M4 and M6 at the
# heights of the north and south bands.
set across_macros [expr {80 * $plan::banks}]
set outside [expr {[llength $inputs] - $across_macros}]
set north_height [expr {$plan::core_y1 - $plan::macro_top}]
set south_height [expr {$plan::south_top - $plan::core_y0}]
set north [expr {int(round($outside * $north_height / ($north_height + $south_height)))}]
set south [expr {$outside - $north}]

# Place the pass-through pins
set first 0
set last [expr {$north - 1}]
place_bus [lrange $inputs $first $last] [lrange $outputs $first $last] \
    [expr {$plan::macro_top + 0.5}] [expr {$plan::core_y1 - 0.5}] {M4 M6}
set first [expr {$last + 1}]
set last [expr {$last + $across_macros}]
place_bus [lrange $inputs $first $last] [lrange $outputs $first $last] \
    [expr {$plan::south_top + 0.5}] [expr {$plan::macro_top - 0.5}] {M6}
set first [expr {$last + 1}]
set last [expr {$last + $south}]
place_bus [lrange $inputs $first $last] [lrange $outputs $first $last] \
    [expr {$plan::core_y0 + 0.5}] [expr {$plan::south_top - 0.5}] {M4 M6}

# Place clocks and resets at the middle of the south edge
set middle [expr {($plan::core_x0 + $plan::core_x1) / 2.0}]
set pitch 0.768
set offset 0
foreach pin {clk_core clk_cfg rst_core_n rst_cfg_n scan_en} {
    place_pin -pin_name $pin -layer M5 -location [list [expr {$middle + $offset}] 0] \
        -pin_size {0.024 0.3} -force_to_die_boundary
    set offset [expr {$offset > 0 ? -$offset : -$offset + $pitch}]
}

# Spread the scan chain pins along the south edge, in chain order from west to east
set chains 16
set spacing [expr {($plan::core_x1 - $plan::core_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$plan::core_x0 + ($chain + 0.5) * $spacing}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.384}] 0] \
        -pin_size {0.024 0.3} -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.384}] 0] \
        -pin_size {0.024 0.3} -force_to_die_boundary
}
puts "pins: clocks, resets and $chains scan chains on the south edge"
