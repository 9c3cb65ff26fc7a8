# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Chains 0 to 6 shift on core_clk, chain 7 on pclk
set chain_count $::env(SCAN_CHAINS)
set chains_of [dict create core_clk {0 1 2 3 4 5 6} pclk {7}]
if {$chain_count != 8} {
    utl::error FLW 920 "The constraints name 8 chains, not $chain_count"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set input $candidate; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Trace a data pin back through buffers and inverters to the register that loads it
proc source_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} { return "" }
        if {[[$inst getMaster] isSequential]} {
            return [expr {[$inst findITerm CLK] eq "NULL" ? "" : $inst}]
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Sort the scan flops by clock, and find the first stages of synchronizers
set flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains_of $clock]} {
        utl::error FLW 921 "[$inst getName] is clocked by '$clock', which has no scan chain"
    }
    dict lappend flops $clock $inst
    set source [source_register [$inst findITerm D]]
    if {$source ne "" && [clock_port [$source findITerm CLK]] ne $clock} {
        dict set first_stages [$inst getName] 1
    }
}
puts "Scan flops: [join [lmap clock [dict keys $flops] {format "%s %d" $clock [llength [dict get $flops $clock]]}] {, }];\
    [dict size $first_stages] synchronizer first stages"

# Order one stripe up its west half and down its east half, so both ends lie south
# Each half is walked in bands 5 um high, snaking east and west, so that neighbours
# in the chain are neighbours on the die.
proc stripe_order {insts} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set band [expr {5 * $dbu}]
    set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set half [expr {$x < $middle ? 0 : 1}]
        set row [expr {$half == 0 ? $y / $band : 100000 - $y / $band}]
        set along [expr {$row % 2 == 0 ? $x : 100000000 - $x}]
        lappend keyed [list [expr {$half * 10**15 + $row * 10**9 + $along}] $inst]
    }
    lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}
}

# Split each domain into stripes by x, one chain a stripe
set chains [dict create]
dict for {clock members} $flops {
    set indexes [dict get $chains_of $clock]
    set by_x [lmap entry [lsort -integer -index 0 [lmap inst $members {list [lindex [$inst getLocation] 0] $inst}]] {lindex $entry 1}]
    set count [llength $by_x]
    set stripes [llength $indexes]
    for {set k 0} {$k < $stripes} {incr k} {
        set first [expr {$k * $count / $stripes}]
        set last [expr {($k + 1) * $count / $stripes - 1}]
        dict set chains [lindex $indexes $k] [list $clock [stripe_order [lrange $by_x $first $last]]]
    }
}

# Keep a synchronizer's first stage off the end of a chain
dict for {index entry} $chains {
    lassign $entry clock order
    set end [expr {[llength $order] - 1}]
    set spot $end
    while {$spot > 0 && [dict exists $first_stages [[lindex $order $spot] getName]]} { incr spot -1 }
    if {$spot != $end} {
        set order [lreplace [linsert $order end [lindex $order $spot]] $spot $spot]
        dict set chains $index [list $clock $order]
    }
}

# Take the tied drivers off scan_out
set scan_mode [$block findNet scan_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 1} {
        $port disconnect
        set net [odb::dbNet_create $block "scan_out_$index"]
        $port connect $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
        }
        if {$loads == 0} { odb::dbInst_destroy $inst }
    }
}

# Stitch each chain: scan_in, SI through QN, then an AND with scan_mode to scan_out
set list_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $list_file "# Scan chains written by the stitch step. Each SDFH drives QN, so the data inverts at every flop."
puts $list_file "chain\tclock\tposition\tinstance"
dict for {index entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry clock order
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $net
    }
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
            [$inst findITerm QN] connect $net
        }
        puts $list_file "$index\t$clock\t$position\t[$inst getName]"
        incr position
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect [[$block findBTerm "scan_out\[$index\]"] getNet]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    puts "Chain $index on $clock: $position flops, ends at [[lindex $order end] getName]"
}
close $list_file

# Drop tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

# Connect the supplies of the new gates
global_connect
