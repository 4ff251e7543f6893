# Tap and end cap cells

# Cut the rows around the macros and tap every row
set tap_master $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Report the taps
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    }
}
puts "tapcell: $taps tap and end cap cells of $tap_master"
