# Scan chain reorder by clock arrival

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round($::env(SCAN_REORDER_REACH) * $dbu)}]
set skew_step $::env(SCAN_REORDER_SKEW)

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_arrival {inst} {
    set pin [get_pins "[$inst getName]/CLK"]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc hop_length {from to} {
    lassign [[$from findITerm QN] getAvgXY] found x0 y0
    lassign [[$to findITerm SI] getAvgXY] found x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Follow each chain from its scan input port through the scan inputs
# The order is read from the design, since a rerun of this stage starts again from the
# stitched placement while the chain list has already been rewritten.
set first [dict create]
set successor [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    set net [[$inst findITerm SI] getNet]
    set source ""
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { set source [list port $index] }
        }
        if {$source ne ""} break
        set driver [scan_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
            set source [list flop $cell]
            break
        }
        if {[$cell findITerm A] eq "NULL"} break
        set net [[$cell findITerm A] getNet]
    }
    lassign $source kind from
    if {$kind eq "port"} {
        dict set first $from $inst
    } elseif {$kind eq "flop" && ![dict exists $successor $from]} {
        dict set successor $from $inst
    } else {
        utl::error FLW 941 "The scan input of [$inst getName] is fed by neither a chain's port nor one scan flop of its own"
    }
}
set chains [dict create]
set found 0
dict for {index inst} [lsort -stride 2 -integer -index 0 $first] {
    set order {}
    while {1} {
        lappend order $inst
        incr found
        if {![dict exists $successor $inst]} break
        set inst [dict get $successor $inst]
    }
    dict set chains $index [dict create clock [expr {$index == 7 ? "pclk" : "core_clk"}] flops $order]
}
if {[dict size $first] != 8 || $found != $scan_flops} {
    utl::error FLW 940 "[dict size $first] chains reach $found of $scan_flops scan flops"
}
set header "# Scan chains written by the clock tree stage's reorder. Each SDFH drives QN, so the data inverts at every flop."

# Give each leaf its registers' mean arrival
set leaf_sum [dict create]
set leaf_count [dict create]
set arrival [dict create]
dict for {index chain} $chains {
    foreach inst [dict get $chain flops] {
        set time [clock_arrival $inst]
        dict set arrival $inst $time
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $leaf_sum $leaf]} { dict set leaf_sum $leaf 0.0 }
        dict incr leaf_count $leaf
        dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + $time}]
    }
}
set leaf_time [dict map {leaf sum} $leaf_sum {expr {$sum / [dict get $leaf_count $leaf]}}]

# Late capture against early launch, summed over a chain's hops
proc chain_figures {flops arrival skew_step} {
    set rising 0
    set rise 0.0
    set wire 0
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set launch [lindex $flops [expr {$k - 1}]]
        set capture [lindex $flops $k]
        set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
        if {$skew > $skew_step} {
            incr rising
            set rise [expr {$rise + $skew}]
        }
        incr wire [hop_length $launch $capture]
    }
    list $rising $rise $wire
}

# Reorder each chain in windows of nearby flops
# A window holds consecutive flops whose bounding box spans at most the reach, so a flop
# takes the place of one that lay within the reach. Inside it, the flops of one leaf stay
# together, and the leaves and the flops in each leaf run from late clock to early, so
# that no hop inside a window launches before it captures. The chain's first and last flops
# stay, and with them its ports and the end that keeps clear of synchronizers.
set total_moved 0
set total_before {0 0.0 0}
set total_after {0 0.0 0}
set list_file [open $::env(RESULTS_DIR)/scan_chains_cts.tsv w]
puts $list_file $header
puts $list_file "chain\tclock\tposition\tinstance"
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
    set flops [dict get $chain flops]
    set last [expr {[llength $flops] - 1}]
    set order [list [lindex $flops 0]]
    set start 1
    while {$start < $last} {
        lassign [[lindex $flops $start] getLocation] xmin ymin
        set xmax $xmin
        set ymax $ymin
        set end [expr {$start + 1}]
        while {$end < $last} {
            lassign [[lindex $flops $end] getLocation] x y
            set span [expr {max($xmax, $x) - min($xmin, $x) + max($ymax, $y) - min($ymin, $y)}]
            if {$span > $reach} break
            set xmin [expr {min($xmin, $x)}]
            set xmax [expr {max($xmax, $x)}]
            set ymin [expr {min($ymin, $y)}]
            set ymax [expr {max($ymax, $y)}]
            incr end
        }
        set window [lmap inst [lrange $flops $start [expr {$end - 1}]] {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            list [dict get $leaf_time $leaf] $leaf [dict get $arrival $inst] $inst
        }]
        set window [lsort -real -decreasing -index 2 $window]
        set window [lsort -index 1 $window]
        set window [lsort -real -decreasing -index 0 $window]
        lappend order {*}[lmap entry $window {lindex $entry 3}]
        set start $end
    }
    lappend order [lindex $flops $last]

    # Hang each flop whose neighbour changed on the new neighbour's output
    set moved 0
    for {set k 1} {$k <= $last} {incr k} {
        set inst [lindex $order $k]
        set previous [lindex $order [expr {$k - 1}]]
        if {$inst ne [lindex $flops $k]} { incr moved }
        set old_k [lsearch -exact $flops $inst]
        if {[lindex $flops [expr {$old_k - 1}]] eq $previous} continue
        set input [$inst findITerm SI]
        set old_net [$input getNet]
        $input disconnect
        $input connect [[$previous findITerm QN] getNet]

        # Drop the buffers that fed only this scan input
        set net $old_net
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [scan_driver $net]
            if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
            set buffer [$driver getInst]
            set next [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set net $next
        }
    }

    set before [chain_figures $flops $arrival $skew_step]
    set after [chain_figures $order $arrival $skew_step]
    puts [format "Scan reorder: chain %s on %s, %d flops, %d moved; rising hops %d to %d, rise %.0f to %.0f ps; scan wire %.0f to %.0f um" \
        $index [dict get $chain clock] [llength $flops] $moved [lindex $before 0] [lindex $after 0] \
        [lindex $before 1] [lindex $after 1] [expr {[lindex $before 2] / double($dbu)}] [expr {[lindex $after 2] / double($dbu)}]]
    incr total_moved $moved
    set total_before [lmap a $total_before b $before {expr {$a + $b}}]
    set total_after [lmap a $total_after b $after {expr {$a + $b}}]
    set position 0
    foreach inst $order {
        puts $list_file "$index\t[dict get $chain clock]\t$position\t[$inst getName]"
        incr position
    }
}
close $list_file
puts [format "Scan reorder: %d flops moved; rising hops %d to %d, rise %.0f to %.0f ps; scan wire %.0f to %.0f um, %+.0f um" \
    $total_moved [lindex $total_before 0] [lindex $total_after 0] [lindex $total_before 1] [lindex $total_after 1] \
    [expr {[lindex $total_before 2] / double($dbu)}] [expr {[lindex $total_after 2] / double($dbu)}] \
    [expr {([lindex $total_after 2] - [lindex $total_before 2]) / double($dbu)}]]
