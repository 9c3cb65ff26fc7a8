# Functional ECO on the routed database

set eco_start [clock milliseconds]

proc progress {text} {
    puts [format "FECO: %s (%.0f s)" $text [expr {([clock milliseconds] - $::eco_start) / 1000.0}]]
}

# Read both corners' libraries, the base database and each mode's constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set output_dir [file dirname $::env(ECO_ODB_FILE)]

set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set scenes {}
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend scenes [list $corner func $corner] [list shift_$corner shift $corner]
}
progress "read [llength [$block getInsts]] cells, modes func and shift at $::env(CORNERS)"

# Extract the routed wires and read them at every scene
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach entry $::scenes {
        read_spef -corner [lindex $entry 0] $spef
    }
}

proc worst_slacks {} {
    set slacks {}
    foreach entry $::scenes {
        set scene [lindex $entry 0]
        foreach check {max min} {
            set path [lindex [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 \
                -sort_by_slack] 0]
            dict set slacks $scene $check [get_property $path slack]
        }
    }
    return $slacks
}

proc slack_table {slacks} {
    set lines [list [format "%-6s %-6s %10s %10s" mode corner "setup ps" "hold ps"]]
    foreach entry $::scenes {
        lassign $entry scene mode corner
        lappend lines [format "%-6s %-6s %+10.2f %+10.2f" $mode $corner \
            [dict get $slacks $scene max] [dict get $slacks $scene min]]
    }
    return $lines
}

# Time the base, whose worst slack less 5 ps is each scene's aim
extract $output_dir/base.spef
set base_slacks [worst_slacks]
puts "FECO: base slack"
foreach line [slack_table $base_slacks] { puts "  $line" }
set aim_ps $::env(ECO_AIM_PS)

# Fill cells, which the ECO may take out beside its new cells
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
    foreach master [get_lib_cells $pattern] { lappend fill_masters [get_name $master] }
}
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_masters || [[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Record every base cell, and lock it and the fill against the placer
set base_cells {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
    if {[is_fill $inst]} continue
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_count [dict size $base_cells]
progress "locked $base_count base cells against the placer"

# Find a cell or net by its name as the netlist writes it
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if {$object eq "NULL" && [regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set object [$::block find$kind "[string map {"\[" "\\\[" "\]" "\\\]"} $bus]\[$bit\]"]
    }
    return $object
}

proc net_of {name} {
    set net [find_object Net $name]
    if {$net eq "NULL"} { utl::error FLW 950 "FECO: no net $name" }
    return $net
}

# Connect and disconnect pins past the holds that the flow put on ports' nets and gates
proc held {object} {
    set was [$object isDoNotTouch]
    $object setDoNotTouch 0
    return $was
}

proc attach {iterm net} {
    set inst_held [held [$iterm getInst]]
    set net_held [held $net]
    $iterm connect $net
    $net setDoNotTouch $net_held
    [$iterm getInst] setDoNotTouch $inst_held
}

proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set inst_held [held [$iterm getInst]]
    set net_held [held $net]
    $iterm disconnect
    $net setDoNotTouch $net_held
    [$iterm getInst] setDoNotTouch $inst_held
}

# Read the change list
global_route -start_incremental
set touched {}
set new_cells {}
set new_flops {}
set change_file [open $::env(ECO_CHANGES)]
set line_number 0
while {[gets $change_file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    set kind [lindex $fields 0]
    switch -- $kind {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell - flop {
            lassign $fields kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { utl::error FLW 951 "FECO: no master $master_name, line $line_number" }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
            set connections {}
            foreach field [lrange $fields 3 end] {
                set split [string first "=" $field]
                dict set connections [string range $field 0 [expr {$split - 1}]] \
                    [string range $field [expr {$split + 1}] end]
            }
            if {$kind eq "flop"} {
                lappend new_flops [list $inst [dict get $connections CLK]]
                dict unset connections CLK
            }
            dict for {pin net_name} $connections {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { utl::error FLW 952 "FECO: $master_name has no pin $pin, line $line_number" }
                set net [net_of $net_name]
                attach $iterm $net
                dict set touched [$net getName] 1
            }
        }
        move {
            lassign $fields kind name pin net_name
            set inst [find_object Inst $name]
            if {$inst eq "NULL"} { utl::error FLW 953 "FECO: no cell $name, line $line_number" }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} { dict set touched [$old getName] 1 }
            detach $iterm
            set net [net_of $net_name]
            attach $iterm $net
            dict set touched [$net getName] 1
        }
        default {
            utl::error FLW 954 "FECO: unknown change '$kind', line $line_number"
        }
    }
}
close $change_file

progress "applied $::env(ECO_CHANGES): [llength $new_cells] new cells, [llength $new_flops] of them registers"

# Place each new cell beside the base cells that it connects to
proc base_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getITermCount] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lappend points [$cell getLocation]
        }
    }
    return $points
}

foreach round {1 2 3} {
    foreach inst $new_cells {
        set points [base_neighbours $inst]
        if {[llength $points] == 0} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} { utl::error FLW 955 "FECO: no placed neighbour for [$inst getName]" }
}

# Clock each new register from an ungated leaf of its clock: a leaf net whose tree reaches
# the port without a clock gate. A gated leaf would clock it only when another group loads.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} continue
    dict set leaves [$net getName] [list [ungated_root $net] [[$driver getInst] getLocation]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set clock_report {}
foreach entry $new_flops {
    lassign $entry inst clock
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf root location
        if {$root ne $clock} continue
        set gap [distance $location [$inst getLocation]]
        if {$best eq "" || $gap < $best_distance} {
            set best $name
            set best_distance $gap
        }
    }
    if {$best eq ""} { utl::error FLW 956 "FECO: no ungated leaf of $clock for [$inst getName]" }
    set net [$block findNet $best]
    attach [$inst findITerm CLK] $net
    dict set touched $best 1
    lappend clock_report [format "%s on %s (%s), driver %.1f um away" [$inst getName] $best $clock \
        [expr {$best_distance / double($::dbu)}]]
}
foreach line $clock_report { progress "clock: $line" }

# Stitch each new register into a chain of its own clock, after the nearest scan flop
# that has a successor, and take its test enable from that flop's
set chain_rows {}
set chain_file [open $::env(CHAINS_IN)]
set header [gets $chain_file]
while {[gets $chain_file line] >= 0} {
    if {[string index $line 0] eq "#" || $line eq ""} {
        continue
    }
    lappend chain_rows [split $line "\t"]
}
close $chain_file

set stitched {}
foreach entry $new_flops {
    lassign $entry inst clock
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $chain_rows] - 1} {incr index} {
        lassign [lindex $chain_rows $index] chain chain_clock position name
        lassign [lindex $chain_rows [expr {$index + 1}]] next_chain
        if {$chain_clock ne $clock || $next_chain ne $chain} continue
        set flop [$block findInst $name]
        if {$flop eq "NULL"} { utl::error FLW 957 "FECO: chain cell $name is not in the layout" }
        set gap [distance [$flop getLocation] [$inst getLocation]]
        if {$best < 0 || $gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
    }
    if {$best < 0} { utl::error FLW 958 "FECO: no chain of $clock for [$inst getName]" }
    set previous [$block findInst [lindex [lindex $chain_rows $best] 3]]
    set next [$block findInst [lindex [lindex $chain_rows [expr {$best + 1}]] 3]]
    set scan_net [[$next findITerm SI] getNet]
    set output_net [[$inst findITerm QN] getNet]
    detach [$next findITerm SI]
    attach [$next findITerm SI] $output_net
    attach [$inst findITerm SI] $scan_net
    attach [$inst findITerm SE] [[$previous findITerm SE] getNet]
    foreach net [list $scan_net $output_net [[$previous findITerm SE] getNet]] {
        dict set touched [$net getName] 1
    }
    lassign [lindex $chain_rows $best] chain
    set chain_rows [linsert $chain_rows [expr {$best + 1}] [list $chain $clock new [$inst getName]]]
    progress "scan: [$inst getName] into chain $chain after [$previous getName]"
}

# Write the chains again with their positions
set chain_file [open $::env(CHAINS_OUT) w]
puts $chain_file $header
set counts {}
foreach row $chain_rows {
    lassign $row chain chain_clock position name
    if {![dict exists $counts $chain]} { dict set counts $chain 0 }
    puts $chain_file [join [list $chain $chain_clock [dict get $counts $chain] $name] "\t"]
    dict incr counts $chain
}
close $chain_file

# Hold every base cell and every net that did not change against repair
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
}

# Take out the fill beside each new cell and legalize the new cells alone
set window [expr {4 * $dbu}]
set fill_boxes {}
foreach other [$block getInsts] {
    if {![is_fill $other]} continue
    set box [$other getBBox]
    lappend fill_boxes [list $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net [held $net] }
}
set removed_fill 0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set kept {}
    foreach entry $fill_boxes {
        lassign $entry other x_min y_min x_max y_max
        if {$x_max < $x - $window || $x_min > $x + $window || $y_max < $y - $window || $y_min > $y + $window} {
            lappend kept $entry
            continue
        }
        odb::dbInst_destroy $other
        incr removed_fill
    }
    set fill_boxes $kept
}
foreach {net was} $supplies { $net setDoNotTouch $was }
progress "took out $removed_fill fill cells beside the new cells"
detailed_placement
check_placement -verbose
foreach inst $new_cells {
    progress [format "placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# Stop on a moved or changed base cell
# ECO_PLANT_MOVE moves one base cell by a site first, to show that the stop works.
proc check_base {} {
    set moved {}
    dict for {name state} $::base_cells {
        lassign $state master location orient
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            lappend moved "$name removed"
        } elseif {[[$inst getMaster] getName] ne $master} {
            lappend moved "$name resized to [[$inst getMaster] getName]"
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved "$name moved from $location to [$inst getLocation]"
        }
    }
    return $moved
}

if {[info exists ::env(ECO_PLANT_MOVE)] && $::env(ECO_PLANT_MOVE) ne ""} {
    set victim [find_object Inst $::env(ECO_PLANT_MOVE)]
    lassign [$victim getLocation] x y
    $victim setPlacementStatus PLACED
    $victim setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    progress "planted a move of [$victim getName] by one site"
}
proc stop_on_moves {stage} {
    set moved [check_base]
    if {[llength $moved] > 0} {
        foreach line [lrange $moved 0 9] { puts "FECO: $line" }
        utl::error FLW 959 "FECO: [llength $moved] base cells moved or changed after $stage"
    }
    progress "no base cell moved or changed after $stage"
}
stop_on_moves placement
global_connect

# Route only the nets that changed
proc route_touched {} {
    set count 0
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    global_route -end_incremental
    set route_args [list -output_drc $::output_dir/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
    detailed_route {*}$route_args
    set drc_file [open $::output_dir/eco_drc.rpt]
    set drc_text [string trim [read $drc_file]]
    close $drc_file
    set violations [regexp -all -line {^violation type:} $drc_text]
    if {$violations > 0 || $drc_text ne ""} {
        utl::error FLW 960 "FECO: detailed route left $violations violations, see $::output_dir/eco_drc.rpt"
    }
    return $count
}
set routed [route_touched]
progress "routed $routed changed nets with 0 violations"

# Time the new paths against each scene's aim: the base's worst slack less ECO_AIM_PS
proc misses {slacks} {
    set missed {}
    foreach entry $::scenes {
        set scene [lindex $entry 0]
        foreach check {max min} {
            set aim [expr {[dict get $::base_slacks $scene $check] - $::aim_ps}]
            if {$aim > 0 && [dict get $slacks $scene $check] < $aim} {
                lappend missed [list $scene $check $aim]
            } elseif {[dict get $slacks $scene $check] < 0} {
                lappend missed [list $scene $check 0]
            }
        }
    }
    return $missed
}

extract $output_dir/eco.spef
set slacks [worst_slacks]
puts "FECO: slack after the first route"
foreach line [slack_table $slacks] { puts "  $line" }

# Repair only the new nets, with each check's margin at the highest aim that a scene misses
set missed [misses $slacks]
if {[llength $missed] > 0} {
    set setup_margin 0
    set hold_margin 0
    foreach miss $missed {
        lassign $miss scene check aim
        if {$check eq "max"} {
            set setup_margin [expr {max($setup_margin, $aim)}]
        } else {
            set hold_margin [expr {max($hold_margin, $aim)}]
        }
        progress [format "%s %s misses its aim of %+.2f ps" $scene $check $aim]
    }
    global_route -start_incremental
    set before [llength [$block getInsts]]
    if {$setup_margin > 0} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -verbose
    }
    if {$hold_margin > 0} {
        repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -verbose
    }
    foreach inst [$block getInsts] {
        if {![dict exists $base_cells [$inst getName]] && ![is_fill $inst] && [lsearch -exact $new_cells $inst] < 0} {
            lappend new_cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
            }
        }
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
    progress "repair added [expr {[llength [$block getInsts]] - $before}] cells"
    detailed_placement
    check_placement -verbose
    stop_on_moves repair
    global_connect
    set routed [route_touched]
    extract $output_dir/eco.spef
    set slacks [worst_slacks]
    puts "FECO: slack after repair"
    foreach line [slack_table $slacks] { puts "  $line" }
}

# Fill the free sites again, tie the new cells and fill to the supplies, and check the
# base once more. The supply rules of the floorplan are not kept in the database.
filler_placement $::env(FILL_CELLS)
check_placement
stop_on_moves fill
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
if {$loose > 0} { utl::error FLW 962 "FECO: $loose supply pins are on no net" }
progress "every supply pin is on its net"
set antennas [check_antennas]

# Report
set added [expr {[llength $new_cells]}]
set missed [misses $slacks]
set report [open $::env(ECO_REPORT_FILE) w]
set summary "FECO: $added cells added, 0 base cells moved, [dict size $touched] nets routed again,\
    $antennas antenna violations, [llength $missed] aims missed"
foreach out [list stdout $report] {
    puts $out $summary
    puts $out "\nWorst slack of the base:"
    foreach line [slack_table $base_slacks] { puts $out "  $line" }
    puts $out "\nWorst slack after the ECO:"
    foreach line [slack_table $slacks] { puts $out "  $line" }
    puts $out "\nNew cells:"
    foreach inst $new_cells {
        puts $out [format "  %-48s %-24s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
    }
    puts $out "\nClocks of the new registers:"
    foreach line $clock_report { puts $out "  $line" }
}
close $report
if {[llength $missed] > 0} {
    utl::warn FLW 961 "FECO: [llength $missed] scenes miss their aim"
}

write_db $::env(ECO_ODB_FILE)
write_def $::env(ECO_DEF_FILE)
# Write the netlist without the cells that have no signal pin (fill and taps), as the
# flow's final netlist is written
set physical_only {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { set signal 1 }
        }
        if {!$signal} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $::env(ECO_NETLIST_FILE)
progress "wrote [file tail $::env(ECO_ODB_FILE)], [file tail $::env(ECO_DEF_FILE)] and [file tail $::env(ECO_NETLIST_FILE)]"
