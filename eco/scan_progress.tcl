# SCAN_PROGRESS on the release 1.0 layout

foreach name {ECO_START ECO_RESULTS ECO_REPORTS ECO_ROUTE_PASSES ECO_LONG_WIRE_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}

source [file join [file dirname [info script]] route_markers.tcl]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7

# Find one instance by the start of its name
# Names from the netlist keep the escapes of their brackets, which are dropped here.
proc eco_inst {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances begin with $prefix"
    }
    return [lindex $found 0]
}

proc eco_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc eco_is_buffer {inst} {
    return [string match {BUF*} [[$inst getMaster] getName]]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_middle {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [eco_center $inst] center_x center_y
        incr x $center_x
        incr y $center_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Nets that carry an input port through buffers only
# Every net of the port's buffer tree carries the port's value, so a new load can join the
# one nearest to it.
proc eco_port_nets {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set nets [list [$bterm getNet]]
    set result {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend result $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [eco_is_buffer $inst]} {
                lappend nets [eco_net $inst Y]
            }
        }
    }
    return $result
}

# Net of the port's tree whose driver stands nearest to a point, never the port's own net
proc eco_port_net_near {port point} {
    set best ""
    set best_distance 0
    foreach net [lrange [eco_port_nets $port] 1 end] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [eco_center [$iterm getInst]] x y
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco: port $port reaches no buffer"
    }
    return $best
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Check that a register's output port is its QN inverted, so that D holds the true value
proc eco_check_port_register {inst port} {
    set driver [eco_driver [[$::block findBTerm $port] getNet]]
    while {[eco_is_buffer $driver]} {
        set driver [eco_driver [eco_net $driver A]]
    }
    if {![string match {INV*} [[$driver getMaster] getName]]
        || [[eco_net $driver A] getName] ne [[eco_net $inst QN] getName]} {
        error "eco: $port is not the inverted QN of [$inst getName]"
    }
}

# Add a cell near a point, with its inputs and output
set added {}
set new_nets {}
set touched [dict create]
proc eco_add {name master point inputs output} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] eco_$name]
    if {$cell eq "NULL"} {
        error "eco: cannot create eco_$name ($master)"
    }
    $cell setLocation [lindex $point 0] [lindex $point 1]
    $cell setPlacementStatus PLACED
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
        dict set ::touched [$net getName] $net
    }
    if {$output eq ""} {
        set output [odb::dbNet_create $::block eco_${name}_y]
        lappend ::new_nets $output
    }
    [$cell findITerm Y] connect $output
    dict set ::touched [$output getName] $output
    lappend ::added $cell
    return $output
}

# Move a register's D pin to a new net
proc eco_rewire_d {inst net} {
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$old getName] $old
}

# Record every cell and net of release 1.0
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Take out the fill, so that the new cells find free sites near their loads
# The global router must follow every edit from here on.
global_route -start_incremental
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: took out [llength $fill] fill cells"

# Registers of the read channel and the scan engine
set read_data {}
for {set bit 0} {$bit < 32} {incr bit} {
    set inst [eco_inst "configuration.cfg_rdata\[$bit\]"]
    eco_check_port_register $inst "cfg_rdata\[$bit\]"
    lappend read_data $inst
}
set read_response [eco_inst {configuration.cfg_rresp[1]}]
eco_check_port_register $read_response {cfg_rresp[1]}
set read_valid [eco_inst {configuration.r_valid$}]
set issued {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend issued [eco_inst "scan.pipes\[$pipe\].issued\[$bit\]"]
    }
}
set decode [eco_center $read_response]
puts "eco: read channel registers and 32 issue counter bits found"

# Decode a read of offset 0x18, accepted with the core out of reset
# The registers keep the value in D and give it inverted on QN, so QN of r_valid is the
# slave's read ready before the reset term.
set address {}
foreach bit {2 3 4 5 6 7} {
    dict set address $bit [eco_port_net_near "cfg_araddr\[$bit\]" $decode]
}
set high_zero [eco_add address_high NOR3x1_ASAP7_75t_L $decode \
    [list A [dict get $address 5] B [dict get $address 6] C [dict get $address 7]] ""]
set bit2_zero [eco_add address_bit2 INVx1_ASAP7_75t_L $decode [list A [dict get $address 2]] ""]
set offset_hit [eco_add address_hit AND4x1_ASAP7_75t_L $decode \
    [list A $high_zero B [dict get $address 3] C [dict get $address 4] D $bit2_zero] ""]
set read_take [eco_add read_take AND3x1_ASAP7_75t_L $decode \
    [list A [eco_port_net_near cfg_arvalid $decode] B [eco_port_net_near rst_cfg_n $decode] \
         C [eco_net $read_valid QN]] ""]
set core_running [eco_port_net_near rst_core_n $decode]

# Answer OKAY for the new offset
set response_old [eco_net $read_response D]
set hit_n [eco_add response_hit NAND2x1_ASAP7_75t_L $decode [list A $offset_hit B $read_take] ""]
set response_new [eco_add response AND2x2_ASAP7_75t_L $decode [list A $response_old B $hit_n] ""]
eco_rewire_d $read_response $response_new

# Merge each counter bit into the read data
# The counters stand up to 130 um from the slave, on paths of the scan engine with a few ps
# to spare, so each counter bit takes only the small input of an inverter beside it. Where
# the wire to the slave is long, a buffer beside the inverter drives it, so that its slew
# stays well under the limit. The select stays beside the read data registers, since the
# core reset reaches it late in the cycle.
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set byte [lrange $read_data [expr {8 * $pipe}] [expr {8 * $pipe + 7}]]
    set select [eco_add select_$pipe AND3x1_ASAP7_75t_L [eco_middle $byte] \
        [list A $offset_hit B $read_take C $core_running] ""]
    for {set bit 0} {$bit < 8} {incr bit} {
        set index [expr {8 * $pipe + $bit}]
        set counter [lindex $issued $index]
        set register [lindex $read_data $index]
        set near [eco_center $counter]
        set count [eco_add count_$index INVx1_ASAP7_75t_L $near [list A [eco_net $counter QN]] ""]
        lassign $near counter_x counter_y
        lassign [eco_center $register] register_x register_y
        set distance [expr {(abs($counter_x - $register_x) + abs($counter_y - $register_y)) / 1000.0}]
        if {$distance > $::env(ECO_LONG_WIRE_UM)} {
            set count [eco_add drive_$index BUFx4_ASAP7_75t_L $near [list A $count] ""]
        }
        set data_old [eco_net $register D]
        set data_new [eco_add data_$index AO21x1_ASAP7_75t_L [list $register_x $register_y] \
            [list A1 $select A2 $count B $data_old] ""]
        eco_rewire_d $register $data_new
    }
}
puts "eco: added [llength $added] cells and [llength $new_nets] nets"

# Route again the nets of pins that an earlier attempt found without an access point
# The detailed router stops with DRT-1231 on such a pin of a net that was not touched.
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
    set file [open $::env(ECO_ACCESS_PINS)]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} {
            continue
        }
        set iterm [$block findITerm $line]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: no net on pin $line"
        }
        set net [$iterm getNet]
        dict set touched [$net getName] $net
        puts "eco: net [$net getName] of pin $line is routed again"
    }
    close $file
}

# Legalise the new cells alone
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
    }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]
        && [lrange [dict get $start_cells $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "eco: $moved cells of release 1.0 moved or changed"
}

# Route the touched nets again, without the fill
# The fill went in after release 1.0's detailed route, and is put back after this one.
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_eco.rpt
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $touched [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: routing $rerouted nets again"
set file [open $::env(ECO_RESULTS)/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

# Set aside the untouched nets with a non-default rule
# The router holds the clock roots, which route at double spacing, to their rule at the
# pins, where their segments taper, and finds about 200 spacing markers against the supply
# rails on release 1.0's own wires. It can mend none of them without moving the clock
# roots, so it would run all its passes. It also writes every such net back without its
# tapers. Sign-off holds these nets to the LEF's spacing. So the router sees them without
# their rule, their wires are kept in detached copies, and both are put back after the
# route. New wires beside them then keep the LEF's spacing, not the rule's. The router
# changes the length of some of these wires even when they have no guides, so nothing here
# tells a rewrite from a move, and sign-off's routing check judges the wires put back.
set set_aside {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]
        || [$net getWire] eq "NULL"} {
        continue
    }
    set holder [odb::dbNet_create $block eco_set_aside_[llength $set_aside]]
    set copy [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    odb::dbNet_destroy $holder
    lappend set_aside [list $net $copy [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
}
puts "eco: set aside the wires of [llength $set_aside] nets with a non-default rule"

# Route, and judge the router's markers
# Every net keeps its guides, so that the router can also move a neighbour that stands in
# the way of a touched net. The ECO fails on any marker that names a new cell or a touched
# net.
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
    -output_maze $::env(ECO_RESULTS)/maze_eco.log -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
eco_route_markers $::env(ECO_REPORTS)/eco_route_drc.rpt [dict keys $touched]

foreach entry $set_aside {
    lassign $entry net copy rule
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setNonDefaultRule $rule
}
puts "eco: put back the wires of [llength $set_aside] nets"

if {[check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]} {
    error "eco: antenna violations after the detailed route"
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted after the detailed route"
}

# Put the fill back where no new cell stands, and fill the rest of the gaps
set rows [dict create]
foreach inst $added {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set given_way {}
foreach cell $fill {
    lassign $cell name master x y orient status
    set master [$db findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        lappend given_way $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
puts "eco: put back $restored fill cells, [llength $given_way] gave way to new cells"
# The placer keeps the cells that it last read, without the fill put back, so it reads
# them again in a pass that moves nothing before it fills.
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}
detailed_placement
set fill_masters [lsort -unique [lmap cell $fill {lindex $cell 1}]]
filler_placement $fill_masters
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
    } else {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Join the supply pins of the new cells and fill
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    error "eco: $floating supply pins are left unconnected"
}

write_db $::env(ECO_RESULTS)/6_1_fill.odb
puts "eco: wrote $::env(ECO_RESULTS)/6_1_fill.odb"
