# Threshold swaps on the filled design, before the final report
#
# The ECO of the fill stage routes every net again after its sizing, and the new wires
# can leave a few pins over their slew limit and a few paths short of the setup margin.
# This step extracts the final wires and swaps the drivers of those pins, and the cells
# of those paths, from LVT to their SLVT twins. The twins have the same outline, pins and
# metal, so the wires, the fill and the extracted parasitics stay as they are. A swap that
# makes hold negative is taken back. Sourced by the final report stage through
# flow/scripts/final_prepare.tcl; its changes go into 6_final.odb.

foreach name {SRA_ECO_SETUP_MARGIN SRA_SDC_FILE RCX_RULES CORNERS RESULTS_DIR LOG_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_final: $name is not set"
    }
}
set ::eco_block [ord::get_db_block]
source [file join [file dirname [info script]] eco_size.tcl]

# Extract the wires in a session of its own, which drops the router's patches there and
# not here, and time the built tree at each corner
eco_read_extracted $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_eco.spef \
    $::env(LOG_DIR)/6_eco_extract.log

proc eco_final_report {what} {
    puts [format "eco_final: %s worst setup %.1f ps, worst hold %.1f ps, %d slew violations" $what \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::max_slew_violation_count]]
}
eco_final_report "before the swaps:"
puts "eco_final: [eco_swap_vt_slew] drivers swapped for slew"
eco_swap_vt $::env(SRA_ECO_SETUP_MARGIN)
eco_final_report "after the swaps:"
report_check_types -max_slew -max_capacitance -violators
