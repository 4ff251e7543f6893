# Clock gate mapping

# Write the gate as the kit's integrated clock gate, with the wrapper's test enable on SE,
# so that scan_en opens every gate while shifting
set gate_map $::env(OBJECTS_DIR)/sra_clock_gate_icg.v
set map_file [open $gate_map w]
puts $map_file "module sra_clock_gate (clk, enable, test_enable, gated_clk);"
puts $map_file "  input clk, enable, test_enable;"
puts $map_file "  output gated_clk;"
puts $map_file "  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $map_file "endmodule"
close $map_file

# Point every elaborated copy of the wrapper at one module
# The slang front end gives each instance of a kept module its own copy.
set modules [split [string trim [yosys tee -q -s result.string select -list-mod =*]] "\n"]
set wrappers [lsearch -all -inline -glob $modules {sra_clock_gate*}]
if {![llength $wrappers]} {
    error "clock_gate: the design has no sra_clock_gate"
}
puts "clock_gate: mapping [llength $wrappers] sra_clock_gate instance(s) to ICGx1_ASAP7_75t_L"
foreach wrapper $wrappers {
    chtype -map $wrapper sra_clock_gate
}

# Replace the wrapper body
read_verilog -overwrite $gate_map
hierarchy -check -top $::env(DESIGN_NAME)

# Check the mapping
select -assert-count 1 sra_clock_gate/t:ICGx1_ASAP7_75t_L
select -assert-none {sra_clock_gate$*}
