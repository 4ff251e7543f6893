# Register file clocked around its gate

# Move one register file's rclk from its gate's output to the gate's own clock net, as if
# the gate had been left out. The register file clock check must refuse it.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        break
    }
}
set clock_pin [$inst findITerm rclk]
foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
set clock_net [[$gate findITerm CLK] getNet]
$clock_pin disconnect
$clock_pin connect $clock_net
puts "gate_clock_bypass: [$inst getName]/rclk now on [$clock_net getName], around [$gate getName]"
write_db $::env(BAD_ODB)
