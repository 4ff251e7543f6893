# Threshold swaps on the filled design

foreach name {SRA_ECO_SETUP_MARGIN SRA_ECO_HOLD_MARGIN SRA_SDC_FILE RCX_RULES CORNERS RESULTS_DIR LOG_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_final: $name is not set"
    }
}
set ::eco_block [ord::get_db_block]
source [file join [file dirname [info script]] eco_size.tcl]

# Extract the final wires in a session of their own
eco_read_extracted $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_eco.spef \
    $::env(LOG_DIR)/6_eco_extract.log

proc eco_final_report {what} {
    puts [format "eco_final: %s worst setup %.1f ps (func), worst hold %.1f ps (func and shift), %d slew violations" \
        $what [expr {[eco_setup_slack] * 1e12}] [expr {[eco_hold_slack] * 1e12}] \
        [sta::max_slew_violation_count]]
}

# Swap slew drivers and short setup paths to SLVT
# The twins keep the outline, pins and metal, so the wires, the fill and the extracted
# parasitics stay as they are.
eco_final_report "before the swaps:"
puts "eco_final: [eco_swap_vt_slew $::env(SRA_ECO_HOLD_MARGIN)] drivers swapped for slew"
eco_swap_vt $::env(SRA_ECO_SETUP_MARGIN) $::env(SRA_ECO_HOLD_MARGIN)
eco_final_report "after the swaps:"
report_check_types -max_slew -max_capacitance -violators

# Leave scan_en free for the final report
eco_view hold
