# Register file clock check

# Read the corner's views, the design and its parasitics
foreach name {FLOW_KIT CHECK_ODB CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_gate_clocks: FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
if {![dict exists {slow SS fast FF typical TT} $corner]} {
    puts "check_gate_clocks: FAIL: unknown corner $corner"
    exit 1
}
set tag [dict get {slow SS fast FF typical TT} $corner]
set kit $::env(FLOW_KIT)
foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]] {
    read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
if {![file isfile $::env(CHECK_ODB)]} {
    puts "check_gate_clocks: FAIL: no database $::env(CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "check_gate_clocks: $::env(CHECK_ODB) at the $corner corner"

# Time the design, which the arrival queries below read
report_worst_slack -max
report_worst_slack -min

# Find a pin's clk_core arrival, midway between early and late
proc pin_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_core]} {
        error "no clk_core arrival at [get_full_name $pin]"
    }
    return [lindex [dict values [dict get $times clk_core]] 0]
}

# Find the clock pin of the register that drives an input through buffers and inverters, or nothing
proc launch_clock_pin {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^SDF} $master]} {
            return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
    return ""
}

# Measure each register file clock pin against the registers that launch into it
# The offset is the launching registers' mean arrival less the pin's arrival, so a pin
# clocked ahead of its registers has a positive offset. Both must come from the gate.
set failures 0
set offsets {}
set slews {}
set pins 0
foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
    foreach port {r w} {
        incr pins
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == ${port}clk"]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
        set driver_cell [get_property $driver ref_name]
        set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name =~ ${port}*_in*"]
        set launch {}
        foreach input $inputs {
            set start [launch_clock_pin $input]
            if {$start ne ""} {
                lappend launch [pin_arrival $start]
            }
        }
        if {![llength $launch]} {
            puts "check_gate_clocks: FAIL: no register launches into [get_full_name $cell] ${port}*_in"
            incr failures
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
        set arrival [pin_arrival $clock_pin]
        set offset [expr {($mean - $arrival) * 1e12}]
        set slew [get_property $clock_pin slew_max]
        lappend offsets $offset
        lappend slews $slew
        puts [format "check_gate_clocks: %s %sclk from %s at %.1f ps, slew %.1f ps, %d launching registers at %.1f ps, offset %.1f ps" \
            [get_full_name $cell] $port $driver_cell [expr {$arrival * 1e12}] $slew [llength $launch] \
            [expr {$mean * 1e12}] $offset]
        if {![string match ICG* $driver_cell]} {
            puts "check_gate_clocks: FAIL: [get_full_name $clock_pin] is driven by $driver_cell, not a clock gate"
            incr failures
        }
        if {$offset <= 0} {
            puts "check_gate_clocks: FAIL: [get_full_name $clock_pin] is not clocked ahead of its registers"
            incr failures
        }
        # The clock slew limit of 60 ps binds at TT
        if {$tag eq "TT" && $slew > 60.0} {
            puts "check_gate_clocks: FAIL: [get_full_name $clock_pin] has $slew ps of slew, over 60 ps"
            incr failures
        }
    }
}
if {$pins != 48} {
    puts "check_gate_clocks: FAIL: found $pins register file clock pins, expected 48"
    incr failures
}
if {[llength $offsets]} {
    puts [format "check_gate_clocks: %s offset %.1f to %.1f ps, slew %.1f to %.1f ps over %d clock pins" \
        $tag [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
        [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] [llength $offsets]]
}
if {$failures} {
    puts "check_gate_clocks: FAIL: $failures failures"
    exit 1
}
puts "check_gate_clocks: pass"
