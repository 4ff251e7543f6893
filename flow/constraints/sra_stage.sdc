# sra_stage timing constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "sra_stage.sdc: unknown mode '$mode' (func or shift)"
}
set in_signoff [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]
puts "sra_stage.sdc: mode $mode"

# Define clk_core
if {$mode eq "func"} {
    create_clock -name clk_core -period 943 [get_ports clk_core]
} else {
    create_clock -name clk_core -period 10000 [get_ports clk_core]
}

# Derive clk_cfg from clk_core
if {$mode eq "func"} {
    create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
} else {
    create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
}

# Set uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew clk_cfg against clk_core
# The two clock pins may arrive up to 25 ps apart at integration. Inter-clock uncertainty
# adds that to the crossings only, so that paths within a clock and the port budgets keep
# their own margins.
set_clock_uncertainty -setup 55 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 55 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 33 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 33 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register file further, since it has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold scan_en for the sign-off modes
# The flow leaves scan_en free, so that shift paths get hold repair in the same run.
if {$in_signoff && $mode eq "func"} {
    # Functional sign-off: scan_en is low in mission mode, which selects every D input.
    set_case_analysis 0 [get_ports scan_en]
}
if {$in_signoff && $mode eq "shift"} {
    # Shift sign-off: scan_en is high while shifting, which selects every SI input.
    set_case_analysis 1 [get_ports scan_en]
}

# Collect the ports by interface
set update_inputs [get_ports upd*]
set response_outputs [get_ports rsp*]
set pass_inputs [get_ports dma_in*]
set pass_outputs [get_ports dma_out*]
set stream_inputs [get_ports -filter "direction == input" snap*]
set stream_outputs [get_ports -filter "direction == output" snap*]
set config_inputs [get_ports -filter "direction == input" {cfg* rst_cfg_n}]
set config_outputs [get_ports -filter "direction == output" cfg*]
set control_inputs [get_ports {rst_core_n scan_en scan_in*}]
set control_outputs [get_ports scan_out*]

# Find the mean register arrival of each clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set config [at_mean_arrival clk_cfg]

# Set the maximum and a zero minimum delay on ports
proc port_budget {direction clock delay ports} {
    set_${direction}_delay -max $delay {*}$clock $ports
    set_${direction}_delay -min 0 {*}$clock $ports
}

if {$mode eq "func"} {
    # Budget the update and response ports
    port_budget input $core 375 $update_inputs
    port_budget output $core 375 $response_outputs

    # Budget the pass-through bus
    port_budget input $core 515 $pass_inputs
    port_budget output $core 470 $pass_outputs

    # Budget the snapshot stream
    port_budget input $core 425 $stream_inputs
    port_budget output $core 425 $stream_outputs

    # Budget the configuration slave and its reset
    port_budget input $config 945 [get_ports -filter "direction == input" cfg*]
    port_budget output $config 945 $config_outputs
    port_budget input $config 375 [get_ports rst_cfg_n]

    # Budget the core reset and scan
    port_budget input $core 375 $control_inputs
    port_budget output $core 375 $control_outputs
} else {
    # Give every port 4 ns while shifting at 100 MHz
    foreach ports [list $update_inputs $pass_inputs $stream_inputs $control_inputs] {
        port_budget input $core 4000 $ports
    }
    foreach ports [list $response_outputs $pass_outputs $stream_outputs $control_outputs] {
        port_budget output $core 4000 $ports
    }
    port_budget input $config 4000 $config_inputs
    port_budget output $config 4000 $config_outputs
}
