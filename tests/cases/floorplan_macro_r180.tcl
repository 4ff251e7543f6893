# Macro turned R180

# Turn one bank of a placed database upside down, which the floorplan check must refuse
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "floorplan_macro_r180: [$inst getName] turned R180"
        break
    }
}
write_db $::env(BAD_ODB)
