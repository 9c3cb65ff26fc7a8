# Timing view and parasitics of one corner

# Read that corner's libraries alone
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

# Read the constraints as behind the tree, without drivers on the inputs
# A driving cell on the clock port would be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# Report the corner's worst slacks, then write the view
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(LIB_FILE)
