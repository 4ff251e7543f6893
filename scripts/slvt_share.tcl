# SLVT share check

# Read the database or netlist that CHECK_DESIGN names
if {![info exists ::env(CHECK_DESIGN)] || ![file isfile $::env(CHECK_DESIGN)]} {
    puts "slvt_share: FAIL: no database or netlist (set CHECK_DESIGN)"
    exit 1
}
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    # Link a netlist against every flavor of the kit's cells
    set project [file dirname [file dirname [file normalize [info script]]]]
    set kit [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "$project/build/kit/asap7"}]
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]] {
        read_lef $lef
    }
    read_lef $kit/lef/fakeregfile_64x64.lef
    read_verilog $design
    suppress_message ORD 2011
    link_design sra_stage
}
set block [ord::get_db_block]
puts "slvt_share: design $design"

# Count the cells by flavor
# Taps, fill, decap and macros have no part in the logic, so they are counted apart and
# left out of the share.
set flavors [dict create SLVT 0 LVT 0 RVT 0]
set excluded [dict create taps 0 fill 0 decap 0 macros 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr excluded macros
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr excluded taps
    } elseif {[string match DECAP* $name]} {
        dict incr excluded decap
    } elseif {[$master isFiller] || [string match FILLER* $name]} {
        dict incr excluded fill
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        dict incr flavors [dict get {SL SLVT L LVT R RVT} $suffix]
    } else {
        lappend unknown $name
    }
}
dict for {flavor count} $flavors {
    puts "slvt_share: $flavor $count cells"
}
puts "slvt_share: left out [join [lmap {kind count} $excluded {string cat "$count $kind"}] {, }]"

# Refuse cells whose flavor can't be told
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
    puts "slvt_share: FAIL: [llength $unknown] masters of no known flavor: [lrange $unknown 0 9]"
    exit 1
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
if {!$cells} {
    puts "slvt_share: FAIL: no standard cells counted"
    exit 1
}

# Judge the share against the 32% limit
set limit 32.0
set share [expr {100.0 * [dict get $flavors SLVT] / $cells}]
puts [format "slvt_share: SLVT %.1f%% of %d cells (limit %.0f%%)" $share $cells $limit]
if {$share > $limit} {
    puts "slvt_share: FAIL: SLVT share over the limit"
    exit 1
}
puts "slvt_share: pass"
exit 0
