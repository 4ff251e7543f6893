# Floorplan geometry

# Derive the bands and columns from the core outline
namespace eval plan {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_box [$block getCoreArea]
    set die_box [$block getDieArea]
    set core_x0 [expr {[$core_box xMin] / double($dbu)}]
    set core_y0 [expr {[$core_box yMin] / double($dbu)}]
    set core_x1 [expr {[$core_box xMax] / double($dbu)}]
    set core_y1 [expr {[$core_box yMax] / double($dbu)}]
    set die_x1 [expr {[$die_box xMax] / double($dbu)}]
    set die_y1 [expr {[$die_box yMax] / double($dbu)}]

    # Size the macro
    set macro_master fakeregfile_64x64
    set macro_width 8.36
    set macro_height 28.0

    # Count the pipes and banks from the register files in the netlist
    set macro_pattern {^pipes\[(\d+)\]\.banks\[(\d+)\]\.memory\.macro$}
    set macros 0
    set pipe_names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} {
            continue
        }
        if {![regexp $macro_pattern [string map {\\ {}} [$inst getName]] -> pipe]} {
            error "plan: can't tell the pipe of [$inst getName]"
        }
        lappend pipe_names $pipe
        incr macros
    }
    set pipes [llength [lsort -unique $pipe_names]]
    if {!$pipes || $macros % (2 * $pipes)} {
        error "plan: $macros register files don't split into two copies of $pipes pipes"
    }
    set banks [expr {$macros / (2 * $pipes)}]

    # Divide the core into bands, south to north
    set south_band 20.0
    set macro_band [expr {$banks * $macro_height + 4.0}]
    set south_top [expr {$core_y0 + $south_band}]
    set macro_top [expr {$south_top + $macro_band}]
    set north_band [expr {$core_y1 - $macro_top}]

    # Divide it into columns, west to east: flop column, pipe columns, flop column
    # Neighboring pipes' banks stand back to back with only their row halos between them,
    # so the channel takes the rest of the column.
    set flop_column 6.0
    set pipe_column [expr {($core_x1 - $core_x0 - 2 * $flop_column) / $pipes}]
    set column_margin 1.0
    set channel [expr {$pipe_column - 2 * $macro_width - 2 * $column_margin}]

    # Align the macros where the row height and the M4 pitch meet, every 2.16 um, which
    # keeps the rows cut cleanly and the macro pins on track
    set macro_grid 2.16
    set macro_margin 1.6

    # Share the M6 straps with the pin placement, which keeps M6 pins off them
    set m6_width 0.288
    set m6_spacing 0.096
    set m6_pitch 5.4
    set m6_offset 0.513

    # Find the west edge of pipe column p
    proc column_x {pipe} {
        variable core_x0
        variable flop_column
        variable pipe_column
        return [expr {$core_x0 + $flop_column + $pipe * $pipe_column}]
    }

    # Round up to the macro grid, counted from the die origin
    proc on_grid {value} {
        variable macro_grid
        return [expr {ceil($value / $macro_grid - 1e-6) * $macro_grid}]
    }

    # Find the lower left corner of bank k of copy c of pipe p (copy A is 0, copy B is 1)
    proc macro_origin {pipe copy bank} {
        variable macro_width
        variable macro_height
        variable column_margin
        variable pipe_column
        variable south_top
        variable macro_margin
        variable banks
        set site 0.054
        if {$copy == 0} {
            set x [expr {[column_x $pipe] + $column_margin}]
        } else {
            set x [expr {[column_x $pipe] + $pipe_column - $column_margin - $macro_width}]
        }
        set x [expr {round($x / $site) * $site}]
        set y [on_grid [expr {$south_top + $macro_margin}]]
        for {set level [expr {$banks - 1}]} {$level > $bank} {incr level -1} {
            set y [on_grid [expr {$y + $macro_height}]]
        }
        return [list $x $y]
    }
}
