# Metal-only ECO on the routed database

set eco_start [clock milliseconds]

proc progress {text} {
    puts [format "SECO: %s (%.0f s)" $text [expr {([clock milliseconds] - $::eco_start) / 1000.0}]]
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

# Record every cell, fill included, and lock it
# Nothing may be added, removed, moved or resized: the spares were placed with the base.
set base_cells {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
progress "locked [dict size $base_cells] cells"

proc check_base {} {
    set changed {}
    dict for {name state} $::base_cells {
        lassign $state master location orient
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
        } elseif {[[$inst getMaster] getName] ne $master} {
            lappend changed "$name resized to [[$inst getMaster] getName]"
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend changed "$name moved from $location to [$inst getLocation]"
        }
    }
    set count [llength [$::block getInsts]]
    if {$count != [dict size $::base_cells]} {
        foreach inst [$::block getInsts] {
            if {![dict exists $::base_cells [$inst getName]]} { lappend changed "[$inst getName] added" }
        }
    }
    return $changed
}

proc stop_on_changes {stage} {
    set changed [check_base]
    if {[llength $changed] > 0} {
        foreach line [lrange $changed 0 9] { puts "SECO: $line" }
        utl::error FLW 970 "SECO: [llength $changed] cells added, removed, moved or resized after $stage"
    }
    progress "no cell added, removed, moved or resized after $stage"
}

# Find a cell or net by its name as the netlist writes it
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    return $object
}

proc net_of {name line_number} {
    set net [find_object Net $name]
    if {$net eq "NULL"} { utl::error FLW 971 "SECO: no net $name, line $line_number" }
    return $net
}

# Connect and disconnect pins past the holds that the flow put on spares, ties and ports
proc held {object} {
    set was [$object isDoNotTouch]
    $object setDoNotTouch 0
    return $was
}

proc reconnect {iterm net} {
    set inst_held [held [$iterm getInst]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [held $old]
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set ::touched [$old getName] 1
    }
    set net_held [held $net]
    $iterm connect $net
    $net setDoNotTouch $net_held
    [$iterm getInst] setDoNotTouch $inst_held
    dict set ::touched [$net getName] 1
}

# ECO_PLANT_MOVE moves one cell by a site first, to show that the stop works.
if {[info exists ::env(ECO_PLANT_MOVE)] && $::env(ECO_PLANT_MOVE) ne ""} {
    set victim [find_object Inst $::env(ECO_PLANT_MOVE)]
    lassign [$victim getLocation] x y
    $victim setPlacementStatus PLACED
    $victim setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    progress "planted a move of [$victim getName] by one site"
}

# Set the router's reserves as the flow did, and keep the new routes to the ECO's layers
# Every touched net is routed again whole, so a net that used a higher layer in the base
# changes that layer too; the mask list gives the layers that changed.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_MAX_ROUTING_LAYER)

# Apply the change list
global_route -start_incremental
set touched {}
set used {}
set moves 0
set change_file [open $::env(ECO_CHANGES)]
set line_number 0
while {[gets $change_file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        net {
            if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
                utl::error FLW 972 "SECO: net [lindex $fields 1] exists, line $line_number"
            }
        }
        spare {
            lassign $fields kind name master_name
            set inst [find_object Inst $name]
            if {$inst eq "NULL"} { utl::error FLW 973 "SECO: no spare $name, line $line_number" }
            if {[[$inst getMaster] getName] ne $master_name} {
                utl::error FLW 974 "SECO: $name is [[$inst getMaster] getName], not $master_name, line $line_number"
            }
            foreach field [lrange $fields 3 end] {
                lassign [split $field "="] pin net_name
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { utl::error FLW 975 "SECO: $master_name has no pin $pin, line $line_number" }
                reconnect $iterm [net_of $net_name $line_number]
            }
            lappend used $name
        }
        move {
            lassign $fields kind name pin net_name
            set inst [find_object Inst $name]
            if {$inst eq "NULL"} { utl::error FLW 976 "SECO: no cell $name, line $line_number" }
            reconnect [$inst findITerm $pin] [net_of $net_name $line_number]
            incr moves
        }
        default {
            utl::error FLW 977 "SECO: unknown change '[lindex $fields 0]', line $line_number"
        }
    }
}
close $change_file
progress "applied [file tail $::env(ECO_CHANGES)]: [llength $used] spares used, $moves pins moved, [dict size $touched] nets touched"
stop_on_changes "the change list"

# Route again only the nets whose pins changed
# A net that lost a pin keeps no wire to it, and a new net gets its first route.
proc route_touched {extra} {
    set count 0
    foreach name [concat [dict keys $::touched] $extra] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    global_route -end_incremental
    set drc_report $::output_dir/eco_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1]
    foreach {name option} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[info exists ::env($name)] && $::env($name) ne ""} { lappend route_args $option $::env($name) }
    }
    detailed_route {*}$route_args
    set violations 0
    if {[file exists $drc_report]} {
        set drc_file [open $drc_report]
        set violations [regexp -all -line {^violation type:} [read $drc_file]]
        close $drc_file
    }
    if {$violations > 0} {
        utl::error FLW 978 "SECO: detailed route left $violations violations, see $drc_report"
    }
    return $count
}
set routed [route_touched {}]
progress "routed $routed nets again with no violation"
stop_on_changes routing

# Time every scene, and the changed registers' D pins
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output_dir/eco.spef
foreach entry $scenes {
    read_spef -corner [lindex $entry 0] $output_dir/eco.spef
}

set report [open $::env(ECO_REPORT_FILE) w]
set lines [list [format "%-6s %-6s %10s %10s" mode corner "setup ps" "hold ps"]]
foreach entry $scenes {
    lassign $entry scene mode corner
    set slack {}
    foreach check {max min} {
        set path [lindex [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        lappend slack [get_property $path slack]
    }
    lappend lines [format "%-6s %-6s %+10.2f %+10.2f" $mode $corner {*}$slack]
}
lappend lines "" "Changed D pins, func mode:"
set moved_pins {}
set change_file [open $::env(ECO_CHANGES)]
while {[gets $change_file line] >= 0} {
    if {[regexp {^move (\S+) (\S+) } $line -> name pin]} { lappend moved_pins "$name/$pin" }
}
close $change_file
foreach pin_name $moved_pins {
    if {[catch {get_pins $pin_name} pin] || [llength $pin] == 0} {
        set pin [get_pins [string map {"\[" "\\\[" "\]" "\\\]"} $pin_name]]
    }
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes $::env(SETUP_SCENE)] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes $::env(HOLD_SCENE)] 0] slack]
    lappend lines [format "  %-44s setup %s %+8.2f ps  hold %s %+8.2f ps" $pin_name \
        $::env(SETUP_SCENE) $setup $::env(HOLD_SCENE) $hold]
}
set summary "SECO: [llength $used] spares used, 0 cells added, removed, moved or resized, $routed nets routed again"
foreach out [list stdout $report] {
    puts $out $summary
    foreach line $lines { puts $out $line }
}
close $report

# Write the database, its DEF and its netlist without the cells that have no signal pin
write_db $::env(ECO_ODB_FILE)
write_def $::env(ECO_DEF_FILE)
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
