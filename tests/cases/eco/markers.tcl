# Router marker check on a given report

source [file join [file dirname [info script]] .. .. .. flow scripts route_markers.tcl]
puts "markers: $::env(MARKERS_REPORT)"
eco_route_markers $::env(MARKERS_REPORT) {_00131_ net11693} {hold18595 eco_split_0}
