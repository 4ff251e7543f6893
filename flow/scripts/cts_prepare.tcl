# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate of 51 ohm/um is the thinnest layer's; the tree's
# trunks run on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the register files' clock gates off the tree
# The tree builder would put the gates on its tree for macros and clock gates, whose
# arrival it doesn't balance against the registers. The hook after the tree hangs each gate
# at the planned arrival instead.
set block [ord::get_db_block]
set ::gate_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    foreach pin {rclk wclk} {
        set gate "NULL"
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts_prepare: [$inst getName]/$pin is not driven by a clock gate"
        }
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} {
            error "cts_prepare: [$gate getName]/CLK is on no net"
        }
        lappend ::gate_clock_pins [list [$inst getName] $pin [$gate getName] [$net getName]]
        $clock_pin disconnect
    }
}
puts "cts_prepare: [llength $::gate_clock_pins] register file clock gates taken off the tree"
