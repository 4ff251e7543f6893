# Final report preparation

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
puts "final_prepare: M8 and M9 resistance set"

# Last threshold swaps for slew and setup on the final wires
source [file join [file dirname [info script]] eco_final.tcl]
