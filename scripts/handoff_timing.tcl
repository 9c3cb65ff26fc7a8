# Worst slacks of the final netlist under a hand-off SDC

# Read the corner's libraries, the netlist and its parasitics
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)

# Read the constraints between markers, so that their warnings can be told apart
puts "handoff: sdc begin"
read_sdc $::env(SDC_FILE)
puts "handoff: sdc end"

# Report the worst setup and hold slack with their paths
puts [format "handoff: setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "handoff: hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -format end -digits 3
report_checks -path_delay min -format end -digits 3
