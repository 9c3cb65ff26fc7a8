# Clock tree report at one corner

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

# Time behind the tree, with wires estimated from placement or read from a SPEF
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/layer_rc.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
set corner $::env(CORNER_NAME)

# Sort the register clock pins: gated, behind a lane gate, or free
# A pin counts as gated when a clock gate drives its net's tree.
proc gate_above {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} { return "" }
        set inst [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master]} { return [get_full_name $inst] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    return ""
}

# Find the registers on port paths
set port_cells {}
# Clocks, resets and scan ports are left out, as in func they are no data.
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|pclk|core_rst_n|presetn|scan_.*)$}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_.*$}]
foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }

# Measure each clock's registers, midway between early and late arrival
foreach clock {core_clk pclk} {
    set times {}
    set kinds {}
    set ports {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
        set inst [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $inst ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            puts "Clock report: FAIL no arrival at [get_full_name $pin]"
            exit 1
        }
        set time [expr {($early + $late) / 2.0}]
        set gate [gate_above $pin]
        set kind [expr {$gate eq "" ? "free" : ([string match *u_clock_gate* $gate] ? "lane" : "gated")}]
        dict lappend times all $time
        dict lappend times $kind $time
        if {[dict exists $port_cells [get_full_name $inst]]} { lappend ports $time }
    }
    set all [dict get $times all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set line [format "Clock report: %s %s registers %d, mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f" \
        $corner $clock [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts $line
    foreach kind {free gated lane} {
        if {![dict exists $times $kind]} continue
        set group [dict get $times $kind]
        puts [format "Clock report: %s %s   %-5s %6d registers, mean %.1f ps, %.1f to %.1f" $corner $clock $kind \
            [llength $group] [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] \
            [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group]]
    }
    if {[llength $ports]} {
        set worst [tcl::mathfunc::max {*}[lmap time $ports {expr {abs($time - $mean)}}]]
        puts [format "Clock report: %s %s port registers %d, farthest %.1f ps from the mean" $corner $clock [llength $ports] $worst]
    }
}

# Report the SRAM clock pins against the mean, with the delay of each SRAM's gate
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[$inst getName]/clk"]
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set gate [regsub {u_ram$} [$inst getName] u_ram_gate.u_icg]
    set gate_input [get_pins -quiet "$gate/CLK"]
    if {$gate_input eq ""} {
        puts "Clock report: FAIL no clock gate $gate"
        exit 1
    }
    set gate_time [expr {([get_property $gate_input arrival_min_rise] + [get_property $gate_input arrival_max_rise]) / 2.0}]
    puts [format "Clock report: %s SRAM %s clock at %.1f ps, %.1f ps after its gate's input, edge %.1f ps" \
        $corner [$inst getName] $time [expr {$time - $gate_time}] [get_property $pin slew_max_rise]]
}

# Count the clock gates and hold buffers
set gates 0
set holds 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
    if {[string match hold* [$inst getName]]} { incr holds }
}
puts "Clock report: $corner clock gates $gates, hold buffers $holds"
report_worst_slack -max
report_worst_slack -min
