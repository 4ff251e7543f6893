# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate of 51 ohm/um is the thinnest layer's; the tree's
# trunks run on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the register files' clock pins off the tree
# The tree builder would give the macros a balanced tree of their own, clocked apart from
# the registers. The hook after the tree hangs each macro on the register tree instead.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts_prepare: [$inst getName]/$pin is on no net"
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off the tree"
