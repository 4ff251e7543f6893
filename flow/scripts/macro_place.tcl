# Register file placement

source [file join [file dirname [info script]] plan.tcl]

# Place each bank in its pipe's 2 by 3 block
# Copy A stands on the west side of the pipe column, mirrored so that its pins face the
# channel; copy B stands on the east side unmirrored. Bank 0 is on top, then banks 1 and 2.
# The RTL numbers a pipe's banks copy A first, so memory b is bank b mod BANKS of copy
# b / BANKS.
set bank_pattern {^pipes\[(\d+)\]\.banks\[(\d+)\]\.memory\.macro$}
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plan::macro_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp $bank_pattern [string map {\\ {}} $name] -> pipe memory]} {
        error "macro_place: can't tell pipe, copy and bank from $name"
    }
    set copy [expr {$memory / $plan::banks}]
    set bank [expr {$memory % $plan::banks}]
    lassign [plan::macro_origin $pipe $copy $bank] x y
    set orientation [expr {$copy == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "macro_place: %-60s pipe %d copy %s bank %d at (%.3f, %.3f) %s" \
        $name $pipe [expr {$copy == 0 ? "A" : "B"}] $bank $x $y $orientation]
    incr placed
}

# Require every bank
if {$placed != $plan::macros} {
    error "macro_place: placed $placed register files, expected $plan::macros"
}
puts "macro_place: $placed register files placed"
