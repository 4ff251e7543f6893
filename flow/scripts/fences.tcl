# Pass-through fences

source [file join [file dirname [info script]] plan.tcl]

# Find the flops that a port feeds or that feed a port, through buffers and inverters
proc port_flops {block pattern direction} {
    set flops {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$direction eq "input" && [$iterm isInputSignal]} {
                    if {[string match SDF* $master] && $pin eq "D"} {
                        lappend flops $inst
                    } elseif {[regexp {^(BUF|INV)} $master]} {
                        lappend nets [[$inst findITerm Y] getNet]
                    }
                } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
                    if {[string match SDF* $master]} {
                        lappend flops $inst
                    } elseif {[regexp {^(BUF|INV)} $master]} {
                        lappend nets [[$inst findITerm A] getNet]
                    }
                }
            }
        }
    }
    # Sort by name: a handle's text follows the heap address, which changes from run to run
    set named {}
    foreach inst $flops {
        dict set named [$inst getName] $inst
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Fence a set of flops into a column of the core
proc fence {block name x0 x1 flops} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($plan::core_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($plan::core_y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops {
        $group addInst $inst
    }
    puts [format "fences: %d flops in %s, x %.2f to %.2f" [llength $flops] $name $x0 $x1]
}

# Keep stage 1 in the west flop column and stage 2 in the east one
# Each bit's pins stand at one height on both edges, so its wire is equally long wherever
# the placer puts the two flops along it, and the placer scatters them across the block.
set block [ord::get_db_block]
set west [port_flops $block dma_in* input]
set east [port_flops $block dma_out* output]
if {[llength $west] != 577 || [llength $east] != 577} {
    error "fences: found [llength $west] and [llength $east] pass-through flops, expected 577 each"
}
# Keep the fence edges on the site grid, or the legaliser leaves cells across them
set width [expr {floor($plan::flop_column / 0.054) * 0.054}]
fence $block pass_west $plan::core_x0 [expr {$plan::core_x0 + $width}] $west
fence $block pass_east [expr {$plan::core_x1 - $width}] $plan::core_x1 $east
