# Scan flop swap

# Swap every flop for its scan twin by odb, since scan_replace crashes on this kit.
# The twins have two more pins, so swapMaster refuses them: each flop is rebuilt under its
# own name, with SE on scan_en and SI left for the stitching after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the flops
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF\w*x\d+)_ASAP7_75t_(\w+)$} $master -> base flavor]} {
        continue
    }
    if {![dict exists $twins $base]} {
        error "scan_replace: [$inst getName] is a $master, which has no scan twin"
    }
    lappend flops $inst [$db findMaster "[dict get $twins $base]_ASAP7_75t_$flavor"]
}
puts "scan_replace: [expr {[llength $flops] / 2}] flops to swap"

# Rebuild each flop as a scan flop
set swapped [dict create]
foreach {inst twin} $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    dict incr swapped [$twin getName]
}

# Report the scan flops
dict for {master count} $swapped {
    puts "scan_replace: $count $master"
}
