# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Find the leaf nets of the register tree: nets that reach scan flop clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    dict set leaves [$net getName] $net
}

# Hang each SRAM's clock pin on the leaf whose driver is nearest
foreach entry $::sram_clocks {
    lassign $entry name root
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {net_name net} $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 930 "No clock tree leaf found for $name"
    }
    $pin connect $best
    puts [format "Clock tree: %s/clk on %s, driver %.1f um away" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Read the constraints again behind the tree
# The port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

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
