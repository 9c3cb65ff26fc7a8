# Post-route ECO

set eco_start [clock milliseconds]

proc progress {text} {
    puts [format "ECO: %s (%.0f s)" $text [expr {([clock milliseconds] - $::eco_start) / 1000.0}]]
}

# Read both corners' libraries and the routed database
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
set output_dir [file dirname $::env(ECO_ODB_FILE)]

# Read each mode's constraints as behind the tree
# The functional mode keeps the corners' own scenes and the shift mode gets a pair of
# its own, so that one repair sees both modes.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set scenes {}
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend scenes [list $corner func $corner] [list shift_$corner shift $corner]
}
if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
    read_sdc -mode func $::env(ECO_EXTRA_SDC)
    progress "read $::env(ECO_EXTRA_SDC) into func"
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

# Find each scene's worst slacks and failing ends
# A failure is a negative slack, the sign-off's limit. HOLD_SLACK_MARGIN is what the
# flow keeps in hand against its estimates before extraction. On the extracted layout
# it is only the aim of a repair, so that ends between 0 and the margin, which the
# sign-off passes, are not repaired.
proc scene_slacks {} {
    set slacks {}
    foreach entry $::scenes {
        set scene [lindex $entry 0]
        foreach check {max min} {
            set worst [get_property [lindex [find_timing_paths -path_delay $check -scenes $scene \
                -group_path_count 1 -sort_by_slack] 0] slack]
            set failing 0
            foreach end [find_timing_paths -path_delay $check -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1] {
                if {[get_property $end slack] < 0} { incr failing }
            }
            dict set slacks $scene $check [list $worst $failing]
        }
    }
    return $slacks
}

proc failing_ends {slacks check} {
    set count 0
    dict for {scene checks} $slacks {
        incr count [lindex [dict get $checks $check] 1]
    }
    return $count
}

proc slack_table {slacks} {
    set lines [list [format "%-6s %-6s %10s %8s %10s %8s" mode corner "setup ps" failing "hold ps" failing]]
    foreach entry $::scenes {
        lassign $entry scene mode corner
        lassign [dict get $slacks $scene max] setup setup_failing
        lassign [dict get $slacks $scene min] hold hold_failing
        lappend lines [format "%-6s %-6s %+10.2f %8d %+10.2f %8d" $mode $corner $setup $setup_failing \
            $hold $hold_failing]
    }
    return $lines
}

# Count the pins over the libraries' slew and capacitance limits, with the test ports free
# This timer gives no slew to a net that case analysis holds constant, so the flow's repair
# never sizes the scan_en tree, whose slews the sign-off judges in both modes.
proc electrical_report {} {
    set_mode func
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    return [list $count $text]
}

proc electrical_count {} {
    return [lindex [electrical_report] 0]
}

# List the drivers of the nets that break a slew or capacitance limit
proc electrical_drivers {} {
    set text [lindex [electrical_report] 1]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::error FLW 941 "ECO: pin $name of the slew and capacitance report not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        set found 0
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            incr found
        }
        if {$found == 0} {
            utl::error FLW 943 "ECO: net [get_full_name $net] over its limit at $name has no driving cell"
        }
    }
    return [dict keys $drivers]
}

# Give a cell the next drive strength of its own kind and threshold
proc upsize {name} {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(.*)x(\d+)(_ASAP7_75t_\w+)$} $master -> kind strength flavor]} {
        return ""
    }
    set best ""
    set best_strength 0
    foreach lib_cell [get_lib_cells "*/${kind}x*${flavor}"] {
        set candidate [get_property $lib_cell name]
        if {![regexp "^${kind}x(\\d+)${flavor}\$" $candidate -> other]} continue
        if {$other <= $strength || [get_property $lib_cell dont_use]} continue
        if {$best eq "" || $other < $best_strength} {
            set best $candidate
            set best_strength $other
        }
    }
    if {$best ne ""} {
        replace_cell $cell $best
    }
    return $best
}

extract $output_dir/eco_before.spef
set before [scene_slacks]
set electrical_before [electrical_count]
puts "ECO: slack before"
foreach line [slack_table $before] { puts "  $line" }
puts "ECO: $electrical_before pins over a slew or capacitance limit before"

# Pass a layout without failures on unchanged
set report [open $::env(ECO_REPORT_FILE) w]
if {[failing_ends $before max] == 0 && [failing_ends $before min] == 0 && $electrical_before == 0} {
    file copy -force $::env(ODB_FILE) $::env(ECO_ODB_FILE)
    file mtime $::env(ECO_ODB_FILE) [clock seconds]
    file delete $output_dir/eco_before.spef
    set verdict "no setup or hold failure in func or shift at $::env(CORNERS), no pin over a slew\
        or capacitance limit; [file tail $::env(ODB_FILE)] passed on unchanged"
    progress $verdict
    puts $report "ECO: $verdict"
    puts $report "\nWorst slack, before and after:"
    foreach line [slack_table $before] { puts $report "  $line" }
    close $report
    exit
}

# Record each cell's master, place, nets and placement status
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets \
            [$inst getPlacementStatus]]
    }
    return $states
}

# List the cells that differ between two records, with the nets on them
proc cell_changes {old new} {
    set changes {}
    set nets {}
    dict for {name state} $new {
        lassign $state master location new_nets
        if {![dict exists $old $name]} {
            lappend changes [list added $name "" $master $location]
        } else {
            lassign [dict get $old $name] old_master old_location old_nets
            if {$old_master ne $master} {
                lappend changes [list resized $name $old_master $master $location]
            } elseif {$old_location ne $location} {
                lappend changes [list moved $name $master $master $location]
            } elseif {$old_nets ne $new_nets} {
                lappend changes [list rewired $name $master $master $location]
            } else {
                continue
            }
            foreach net $old_nets { dict set nets $net 1 }
        }
        foreach net $new_nets { dict set nets $net 1 }
    }
    dict for {name state} $old {
        if {![dict exists $new $name]} {
            lappend changes [list removed $name [lindex $state 0] "" [lindex $state 1]]
            foreach net [lindex $state 2] { dict set nets $net 1 }
        }
    }
    return [list $changes [dict keys $nets]]
}

# Take the fill out, so that new and larger cells find room
remove_fillers
set original [cell_states $block]

# Set the layer reserves and net layers of the flow's global route
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Repair, legalize and route in up to three rounds
# A round's route moves the slack of ends beside the new cells by a few picoseconds,
# so a second round mends what the first leaves just short.
set slacks $before
set electrical $electrical_before
set rerouted {}
for {set round 1} {$round <= 3} {incr round} {
    set setup_fails [failing_ends $slacks max]
    set hold_fails [failing_ends $slacks min]
    if {$setup_fails == 0 && $hold_fails == 0 && $electrical == 0} break
    progress "round $round: $setup_fails setup and $hold_fails hold ends fail over the scenes,\
        $electrical pins over a slew or capacitance limit"
    set states [cell_states $block]

    # Upsize the drivers of nets over a slew or capacitance limit
    foreach name [electrical_drivers] {
        set master [upsize $name]
        if {$master eq ""} {
            utl::error FLW 942 "ECO: no larger cell for $name, which drives a net over its limit"
        }
        progress "round $round: $name upsized to $master"
    }

    # Repair the failing ends with the global routes open for edits
    global_route -start_incremental
    if {$setup_fails > 0} {
        repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_cell_moves -verbose
    }
    if {$hold_fails > 0} {
        repair_timing -hold -hold_margin 0 -hold_beyond $::env(HOLD_SLACK_MARGIN) -hold_missed_only \
            -skip_cell_moves -verbose
    }

    # Legalize new and resized cells only
    # Every other cell is locked for the placer, then given back its own status.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $states $name] || [$inst isFixed]} continue
        if {[lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [lindex [dict get $states [$inst getName]] 3]
    }
    check_placement -verbose
    global_connect

    # Drop the wires of every touched signal net and route them again
    lassign [cell_changes $states [cell_states $block]] changes nets
    set count 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted $name 1
        incr count
    }
    global_route -end_incremental
    progress "round $round: [llength $changes] cells changed, $count nets to route again"

    set route_args [list -output_drc $output_dir/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args

    # Stop on any violation that the router left
    set drc_file [open $output_dir/eco_drc.rpt]
    set drc_text [string trim [read $drc_file]]
    close $drc_file
    set violations [regexp -all -line {^violation type:} $drc_text]
    if {$violations > 0 || $drc_text ne ""} {
        utl::error FLW 940 "ECO: detailed route left $violations violations, see $output_dir/eco_drc.rpt"
    }

    # Time the round on a new extraction
    extract $output_dir/eco_after.spef
    set slacks [scene_slacks]
    set electrical [electrical_count]
    progress "round $round: routed with 0 violations, $electrical pins over a slew or capacitance limit"
    foreach line [slack_table $slacks] { puts "  $line" }
}

# Count antenna violations, which the sign-off judges, then fill the free sites again
set antennas [check_antennas]
progress "$antennas antenna violations after the route"
lassign [cell_changes $original [cell_states $block]] changes
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Report every changed cell and the slacks before and after
puts "ECO: slack after"
foreach line [slack_table $slacks] { puts "  $line" }
set dbu [$block getDbUnitsPerMicron]
set header [format "%-8s %-60s %-24s %-24s %s" change cell before after "place (um)"]
set rows {}
set counts {}
foreach change [lsort -index 1 $changes] {
    lassign $change kind name old_master master location
    dict incr counts $kind
    if {$kind eq "rewired"} continue
    lappend rows [format "%-8s %-60s %-24s %-24s %.3f %.3f" $kind $name $old_master $master \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
set tally {}
foreach kind {added resized moved removed rewired} {
    if {[dict exists $counts $kind]} { lappend tally "[dict get $counts $kind] $kind" }
}
set summary "ECO: [join $tally {, }] cells in [expr {$round - 1}] rounds,\
    [dict size $rerouted] nets routed again, $antennas antenna violations"
set still [expr {[failing_ends $slacks max] + [failing_ends $slacks min]}]
if {$still > 0} {
    append summary "; $still ends still fail"
}
if {$electrical > 0} {
    append summary "; $electrical pins still over a slew or capacitance limit"
}
puts "ECO: changed cells"
puts "  $header"
foreach row $rows { puts "  $row" }
puts $summary
puts $report $summary
puts $report "\nWorst slack before:"
foreach line [slack_table $before] { puts $report "  $line" }
puts $report "\nWorst slack after:"
foreach line [slack_table $slacks] { puts $report "  $line" }
puts $report "\nAdded, resized, moved and removed cells (rewired ones only changed nets):"
puts $report "  $header"
foreach row $rows { puts $report "  $row" }
close $report

write_db $::env(ECO_ODB_FILE)
progress "wrote [file tail $::env(ECO_ODB_FILE)]"
