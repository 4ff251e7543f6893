# Router markers of an ECO

# Count the markers of the router's report that touch the change
# Every marker must lie on wires and cells that the ECO did not touch. An unreadable report,
# or a marker that names a new cell or a touched net, fails.
proc eco_route_markers {report touched} {
    set file [open $report]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    if {[llength $lines] % 3 != 0} {
        error "eco: the router's report has [llength $lines] lines, not whole markers"
    }
    set plain [dict create]
    foreach name $touched {
        dict set plain [string map {\\ {}} $name] 1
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
            if {[string match eco_* $name] || ($type eq "net" && [dict exists $plain $name])} {
                set mine 1
            }
        }
        if {$mine} {
            incr own
            puts "eco: marker on the change: $kind $sources $box"
        } else {
            incr kept
        }
    }
    puts "eco: $own router markers on the change, $kept on the start layout's own wires"
    if {$own > 0} {
        error "eco: $own router markers touch the change"
    }
    return $kept
}
