# Placement preparation

# Fence the pass-through stages
source [file join [file dirname [info script]] fences.tcl]

# Fix the register file clock gates beside their clock pins
source [file join [file dirname [info script]] gate_place.tcl]
