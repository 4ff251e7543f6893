# Signal wire on M8

# Route one segment of the rst_core_n net on M8, which carries power only, so that the
# floorplan check's branch for routed wires must refuse the database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set net [$block findNet rst_core_n]
if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "floorplan_signal_m8: no unrouted net rst_core_n"
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 20000 40000
$encoder addPoint 60000 40000
$encoder end
puts "floorplan_signal_m8: rst_core_n routed on M8"
write_db $::env(BAD_ODB)
