# Power grid

source [file join [file dirname [info script]] plan.tcl]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Lay rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lay straps on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $plan::m6_width -spacing $plan::m6_spacing \
    -pitch $plan::m6_pitch -offset $plan::m6_offset

# Join M6 to the top layers with M7 straps
# The first routed layout dropped 3.3% at the register files with M7 at 10.8 um and M8 and
# M9 at 21.6 um, so these pitches are halved to give each bank more paths down.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

# Lay the top straps on M8 and M9, for power only
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# Connect the layers
# The default via arrays from M6 up break the deck's cut spacing (V6 and V7 at 45 nm,
# V8 at 57 nm), so those connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the M4 supply pins of every bank with M5 straps
define_pdn_grid -name macros -macro -cells $plan::macro_master -orient {R0 MY} \
    -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
puts "pdn: rails on M1 and M2, straps on M5 to M9, supply pins on M9"
