# Final report preparation of release 1.1

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the power grid analysis (PSM-0021). Unlike
# release 1.0's preparation, no threshold is swapped here, since every cell of release 1.0
# must keep its master.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
puts "final_prepare: M8 and M9 resistance set"
