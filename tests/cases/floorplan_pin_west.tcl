# Update pin on the wrong side

# Move one update pin of pipe 0 from the north edge to the west edge, which the floorplan
# check must refuse
read_db $::env(CHECK_ODB)
place_pin -pin_name {upd0_valid} -layer M6 -location {0 60.016} -pin_size {0.3 0.032} -force_to_die_boundary
puts "floorplan_pin_west: upd0_valid moved to the west edge"
write_db $::env(BAD_ODB)
