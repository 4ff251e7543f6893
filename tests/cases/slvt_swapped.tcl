# Logic swapped to SLVT

# Swap LVT logic cells to their SLVT twins until SLVT holds 33% of the cells, just over the
# limit that the SLVT check must refuse
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set insts [[ord::get_db_block] getInsts]
set cells 0
set slvt 0
foreach inst $insts {
    if {[regexp {^(?!TAPCELL|FILLER|DECAP).*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
        incr cells
        if {$flavor eq "SL"} {
            incr slvt
        }
    }
}
set target [expr {int(ceil(0.33 * $cells))}]
foreach inst $insts {
    if {$slvt >= $target} {
        break
    }
    if {![regexp {^((?!TAPCELL|FILLER|DECAP).*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
    }
}
puts [format "slvt_swapped: %d of %d cells are SLVT now (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $::env(BAD_ODB)
