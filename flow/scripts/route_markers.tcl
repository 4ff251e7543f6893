# Router markers of an ECO

# Count the markers of the router's report that touch the change
# Every marker must lie on wires and cells that the ECO did not touch. An unreadable report,
# or a marker that names a touched net or a new, resized or moved cell, fails. The markers
# on untouched wires are listed and counted.
proc eco_route_markers {report nets cells} {
    set file [open $report]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    if {[llength $lines] % 3 != 0} {
        error "eco: the router's report has [llength $lines] lines, not whole markers"
    }
    set touched [dict create]
    foreach name $nets {
        dict set touched net:[string map {\\ {}} $name] 1
    }
    foreach name $cells {
        dict set touched cell:[string map {\\ {}} $name] 1
    }
    set own 0
    set kept 0
    foreach {kind sources box} $lines {
        if {![regexp {^violation type: } $kind] || ![regexp {^\s*srcs:(.*)$} $sources -> names]
            || ![regexp {^\s*bbox = .* on Layer \S+$} $box]} {
            error "eco: unreadable marker in the router's report: $kind | $sources | $box"
        }
        set mine 0
        foreach source $names {
            if {![regexp {^(net|inst|obs|iterm|bterm):(.*)$} $source -> type name]} {
                error "eco: unreadable marker source $source"
            }
            set name [string map {\\ {}} $name]
            if {$type eq "net" && [dict exists $touched net:$name]} {
                set mine 1
            }

            # Name a pin by its cell
            if {$type eq "iterm"} {
                regsub {/[^/]*$} $name {} name
            }
            if {$type in {inst iterm} && [dict exists $touched cell:$name]} {
                set mine 1
            }
        }
        if {$mine} {
            incr own
            puts "eco: marker on the change: $kind $sources $box"
        } else {
            incr kept
            puts "eco: marker on untouched wires: $kind $sources $box"
        }
    }
    puts "eco: $own router markers on the change, $kept on untouched wires"
    if {$own > 0} {
        error "eco: $own router markers touch the change"
    }
    return $kept
}
