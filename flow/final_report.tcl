# Final timing by corner

# Read the extraction for each corner
# The flow's report reads it once for all corners, which leaves the fast corner's hold a
# few picoseconds away from a session that holds one corner.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the worst setup and hold ends of each corner
foreach corner $::env(CORNERS) {
    puts "Final timing at $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
