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

# Give each SRAM's clock pin a buffer of its own, fed where the nearest leaf is fed
# The pin takes 25 fF, which on a leaf slowed the edge at the leaf's registers past the
# clock slew limit. Fed from the leaf buffer's input, the SRAM keeps about the
# registers' latency.
foreach entry $::sram_clocks {
    lassign $entry name root
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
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
    set feed [[$best findITerm A] getNet]
    $pin connect $feed
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins "$name/clk"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock -net_name sram_clock
    puts [format "Clock tree: %s/clk on its own buffer from %s, leaf buffer %.1f um away" $name [$feed getName] \
        [expr {$best_distance / double($dbu)}]]
}
global_connect

# Read the constraints again behind the tree
# The port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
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

# Repair setup and hold at both corners, then legalize
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
