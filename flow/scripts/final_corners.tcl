# Final timing at each corner

# Read the extracted parasitics for each corner
# The stock report reads them once, which leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "final_corners: parasitics read for $::env(CORNERS)"

# Report the slack
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_clock_skew
