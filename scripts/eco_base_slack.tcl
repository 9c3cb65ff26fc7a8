# Slack of the stream's output register on the base layout

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Extract as the ECO stage does, so that its slack compares with this
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUT_FILE)].spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Write setup at SS and hold at FF of every D pin
set pins [get_pins -of_objects [get_cells u_stream.out_data_q*] -filter "name == D"]
if {[llength $pins] != 128} {
    puts "FAIL eco_base_slack: [llength $pins] D pins of u_stream.out_data_q, not 128"
    exit 1
}
set out [open $::env(OUT_FILE) w]
puts $out "# Setup slack at SS ($::env(CORE_PERIOD_PS) ps) and hold slack at FF in ps, func mode, written by scripts/eco_base_slack.tcl"
foreach pin $pins {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    puts $out [format "%s\t%.2f\t%.2f" [get_full_name [get_property $pin instance]] $setup $hold]
}
close $out
puts "eco_base_slack: wrote [llength $pins] D pins to $::env(OUT_FILE)"
