# Port timing of the block, flat with its parasitics or through its timing model

# Read the corner's libraries and the block
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {$::env(VIEW) eq "model"} {
    read_liberty $::env(MODEL_FILE)
    read_verilog $::env(WRAPPER_FILE)
    link_design $::env(DESIGN_NAME)_wrapper
} else {
    read_verilog $::env(NETLIST_FILE)
    link_design $::env(DESIGN_NAME)
    read_spef $::env(SPEF_FILE)
}
read_sdc $::env(SDC_FILE)

# Time every port from the clock edge at the block's clock port
# Zero port delays and no uncertainty leave the block's own share: the setup and hold
# that an input needs and the clock-to-output of an output. Paths to other clocks and
# between ports are cut, so that each port's slack is that of its own interface.
set_clock_uncertainty 0 [all_clocks]
set interfaces {}
foreach {interface clock patterns} $::env(INTERFACES) {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_input_delay -clock $clock 0 $inputs
    set_output_delay -clock $clock 0 $outputs
    foreach other [all_clocks] {
        if {[get_full_name $other] ne $clock} {
            set_false_path -from $inputs -to $other
            set_false_path -from $other -to $outputs
        }
    }
    set_false_path -from $inputs -to [all_outputs]
    set_false_path -from [all_inputs] -to $outputs
    lappend interfaces $interface $clock $inputs $outputs
}

# Write each port's times
# An unconnected port reads a slack of 0, and a port with no path an infinite one.
set out [open $::env(OUT_FILE) w]
foreach {interface clock inputs outputs} $interfaces {
    set period [get_property [get_clocks $clock] period]
    puts "$::env(VIEW): $interface on $clock, [llength $inputs] inputs and [llength $outputs] outputs"
    foreach port $inputs {
        if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} continue
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {abs($late) < 1e12} {
            puts $out [format "%s\t%s\tsetup\t%.3f" $interface [get_full_name $port] [expr {$period - $late}]]
        }
        if {abs($early) < 1e12} {
            puts $out [format "%s\t%s\thold\t%.3f" $interface [get_full_name $port] [expr {-$early}]]
        }
    }
    foreach port $outputs {
        if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} continue
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {abs($late) < 1e12} {
            puts $out [format "%s\t%s\tlatest\t%.3f" $interface [get_full_name $port] [expr {$period - $late}]]
        }
        if {abs($early) < 1e12} {
            puts $out [format "%s\t%s\tearliest\t%.3f" $interface [get_full_name $port] $early]
        }
    }
}
close $out
puts "$::env(VIEW): done"
