# ECO detailed route in a session of its own

source [file join [file dirname [info script]] eco_size.tcl]
eco_route_session
