# Core one grid step short

# Cut the top 2.16 um off the core and its rows, which leaves it at 1.32 to 1, outside what
# the outline check allows for snapping
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cut [expr {[$core yMax] - round(2.16 * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
    }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
puts "outline_rows_cut: core now [expr {[[$block getCoreArea] dy] / double($dbu)}] um high"
write_db $::env(BAD_ODB)
