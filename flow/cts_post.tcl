# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Trace a clock net up through buffers and inverters to its root; a gate ends the trace
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Find the leaf nets of the register tree that hang on a root without a clock gate
# A leaf behind a lane's clock gate would stop the SRAM with that lane.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [list $net [tree_root $net]]
    }
}

# Registers that drive an SRAM's inputs
proc sram_pin_flops {name} {
    set cells [get_fanin -to [get_pins -quiet "$name/*_in*"] -startpoints_only -only_cells]
    set flops {}
    foreach cell $cells {
        set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
        if {$pin ne ""} { lappend flops $pin }
    }
    return $flops
}

# Mean late arrival, which with both corners loaded is the slow corner's
proc mean_arrival {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Nets of the register tree above its leaves, each with its root
set tree_nets [dict create]
dict for {net_name leaf} $leaves {
    lassign $leaf net leaf_root
    if {$leaf_root eq ""} continue
    set driver [driver_of $net]
    while {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $tree_nets [$net getName]]} break
        dict set tree_nets [$net getName] [list $net $leaf_root $driver]
    }
}

# Mean early arrival, the fast corner's
proc mean_early {pins} {
    set times [lmap pin $pins {get_property $pin arrival_min_rise}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Score of a macro's clock offsets at SS and FF, the lower the better
# Inside the window at SS, the larger lead at FF wins, since hold is repaired there.
proc offset_score {offset early_offset lead} {
    if {$offset > 0} { return [expr {1000 + $offset}] }
    if {$offset < -$lead} { return [expr {1000 - $lead - $offset}] }
    return $early_offset
}

# Feed each SRAM gate from the tree, a buffer of its own at the gate
# The gate takes about 65 ps at SS, so a gate fed where the leaf buffers are fed would
# clock its macro that much after the flops at its pins. The feed is the tree net near
# the gate that clocks the macro furthest ahead of its pin flops at FF while it stays no
# more than SRAM_CLOCK_LEAD ps ahead at SS: the lead trims the hold buffers on the
# macro's input pins, whose setup has hundreds of picoseconds to spare. Nets are tried
# in the order that their own arrival predicts, and each try is timed.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set lead $::env(SRAM_CLOCK_LEAD)
set reach [expr {100 * $dbu}]
estimate_parasitics -placement
set ::sram_offsets {}
foreach entry $::sram_gates {
    lassign $entry name root macro
    set gate [$block findInst $name]
    set pin [$gate findITerm CLK]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {net_name leaf} $leaves {
        lassign $leaf net leaf_root
        if {$leaf_root ne $root} continue
        set driver [driver_of $net]
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 930 "No clock tree leaf on $root found for $name"
    }
    set flops [sram_pin_flops $macro]
    if {[llength $flops] == 0} {
        utl::error FLW 932 "No register found at the pins of $macro"
    }
    set target [mean_arrival $flops]
    set early_target [mean_early $flops]
    set clock_pin [get_pins "$macro/clk"]

    # Hang the gate on the nearest leaf's feed and time it
    set feed [[$best findITerm A] getNet]
    $pin connect $feed
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins "$name/CLK"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock -net_name sram_clock
    set input [[[driver_of [$pin getNet]] getInst] findITerm A]
    estimate_parasitics -placement
    set offset [expr {[mean_arrival [list $clock_pin]] - $target}]
    set driver [driver_of $feed]
    set feed_time [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set path_delay [expr {$target + $offset - $feed_time}]

    # Try the nearby tree nets that promise an offset nearest the aim
    set candidates {}
    dict for {net_name entry} $tree_nets {
        lassign $entry net net_root driver
        if {$net_root ne $root || $net eq $feed} continue
        lassign [[$driver getInst] getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} continue
        set time [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        set predicted [expr {$time + $path_delay - $target}]
        lappend candidates [list [expr {abs($predicted + 0.8 * $lead)}] $net]
    }
    set early_offset [expr {[mean_early [list $clock_pin]] - $early_target}]
    set best_feed $feed
    set best_score [offset_score $offset $early_offset $lead]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
        set net [lindex $candidate 1]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set trial [offset_score [expr {[mean_arrival [list $clock_pin]] - $target}] \
            [expr {[mean_early [list $clock_pin]] - $early_target}] $lead]
        if {$trial < $best_score} {
            set best_feed $net
            set best_score $trial
        }
    }
    $input disconnect
    $input connect $best_feed
    estimate_parasitics -placement
    set offset [expr {[mean_arrival [list $clock_pin]] - $target}]
    set early_offset [expr {[mean_early [list $clock_pin]] - $early_target}]
    lappend ::sram_offsets [list $macro $offset $early_offset]
    puts [format "Clock tree: %s gate fed from %s; macro %+.1f ps from its %d input flops at SS, %+.1f at FF, %d feeds timed" \
        $macro [$best_feed getName] $offset [llength $flops] $early_offset [expr {min([llength $candidates], 8) + 1}]]
}
global_connect

# Read the constraints again behind the tree, once the SRAM gates are fed
# The port delays then count from the registers' mean clock arrival.
read_sdc $::env(FLOW_SDC)

# Add the shift mode's hold check on the scan inputs
# The functional constraints cut it, since only shift samples them, and the flow reads
# no other mode. In shift their least delay is 0 from the mean clock arrival, chain 7
# on pclk, so repair pads these wires as sign-off times them. Later stages read it
# from the flow's own constraints.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[7]}]
estimate_parasitics -placement

# Reorder the scan chains by the flops' clock arrival, ahead of hold repair
if {$::env(SCAN_REORDER_REACH) > 0} {
    source $::env(SCAN_REORDER_TCL)
    estimate_parasitics -placement
} else {
    file copy -force $::env(RESULTS_DIR)/scan_chains.tsv $::env(RESULTS_DIR)/scan_chains_cts.tsv
}

# Take out the hold buffers of placement
# Placement repairs hold against ideal clocks, which puts two or three buffers on every
# SRAM input pin; with each macro clocked ahead of its pin flops most of them are not
# needed. Hold is repaired again below, against the built tree.
set placed_holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend placed_holds [$inst getName] }
}
if {[llength $placed_holds]} {
    remove_buffers {*}$placed_holds
    estimate_parasitics -placement
}
puts "Clock tree: [llength $placed_holds] hold buffers of placement taken out"

# Keep repair off the nets of the data ports
# Repair once moved a gate onto presetn's own net, which left the port meeting logic
# without its buffer. The flag stays with the nets through the later stages.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk pclk}} continue
    $net setDoNotTouch 1
    incr port_nets
}
puts "Clock tree: $port_nets port nets held against repair"

# Hold the clock gates at the sizes the tree was balanced for
# Hold repair otherwise shrinks gates to delay their registers, and a gate cut from
# x5 to x1 clocked its registers 60 ps late.
set held 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "Clock tree: $held clock gates held at their sizes"

# Repair setup at both corners, then legalize
# Hold is repaired once, at global route: repaired here against placement's wires as
# well, it took 2,394 buffers here and 1,524 more there, against 3,751 there alone.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
