# Grant loop slack at the slow corner

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    foreach file [glob $libs/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] { read_liberty $file }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $libs/$macro.lib
}
read_def $::env(DEF_FILE)

# Read the constraints, behind the tree once it is built
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# Report the group and the design
# A group that the constraints lack is passed over, so check where the path runs.
set paths [find_timing_paths -path_group grant_loop -group_path_count 1 -sort_by_slack]
set start [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] startpoint]] : ""}]
set end [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : ""}]
if {![string match "u_lane*loop_mask_q*" $start] || ![string match "u_lane*loop_*" $end]} {
    puts "FAIL grant_loop: no grant loop path in the group (worst path from '$start' to '$end')"
    exit 1
}
set loop_slack [get_property [lindex $paths 0] slack]
set worst [sta::worst_slack_cmd max]
puts "Wires: $wires; DEF [file tail $::env(DEF_FILE)]"
report_checks -path_group grant_loop -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts [format "grant_loop worst slack: %.1f ps (design worst %.1f ps)" $loop_slack [sta::time_sta_ui $worst]]

# Report every path from the mask registers, in any group
set mask_paths [find_timing_paths -from [get_cells -hierarchical {u_lane*loop_mask_q*}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $mask_paths] == 0} {
    puts "FAIL grant_loop: no timed path from loop_mask_q"
    exit 1
}
set mask_worst [lindex $mask_paths 0]
set mask_slack [get_property $mask_worst slack]
set mask_ends [dict create]
foreach path $mask_paths {
    set group [expr {[string match "u_lane*loop_*" [get_full_name [get_property $path endpoint]]] ? "loop" : "other"}]
    dict incr mask_ends $group
}
puts [format "loop_mask_q paths: %d endpoints (%d in the loop, %d beyond it), worst slack %.1f ps to %s" \
    [llength $mask_paths] [expr {[dict exists $mask_ends loop] ? [dict get $mask_ends loop] : 0}] \
    [expr {[dict exists $mask_ends other] ? [dict get $mask_ends other] : 0}] $mask_slack \
    [get_full_name [get_property $mask_worst endpoint]]]

# Find the clock gate enables that the grant loop reaches
# A gate whose enable is untimed can't be judged, so each enable must end a timed path.
set failures 0
set path_limit 100000
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
    puts "FAIL grant_loop: no clock gate in the design"
    exit 1
}
set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
set timed [dict create]
foreach path [find_timing_paths -to $enables -path_delay max -group_path_count $path_limit -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path endpoint]] 1
}
set untimed 0
foreach pin $enables {
    if {![dict exists $timed [get_full_name $pin]]} {
        incr untimed
        if {$untimed <= 5} { puts "    [get_full_name $pin] ends no timed path" }
    }
}
set sources {}
foreach pattern {u_lane*loop_mask_q* u_lane*loop_valid_q* u_arb.priority_q*} {
    set cells [get_cells -quiet -hierarchical $pattern]
    if {[llength $cells] == 0} {
        puts "FAIL grant_loop: no register matches $pattern"
        exit 1
    }
    lappend sources {*}$cells
}
set grant_paths [find_timing_paths -from $sources -to $enables -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
if {[llength $grant_paths] >= $path_limit} {
    puts "FAIL grant_loop: the grant loop's paths to clock gate enables reach the limit of $path_limit"
    exit 1
}
set reached [dict create]
foreach path $grant_paths {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $reached $end]} {
        dict set reached $end 1
        if {[dict size $reached] <= 10} {
            puts [format "    %s from %s, slack %.1f ps" $end [get_full_name [get_property $path startpoint]] \
                [get_property $path slack]]
        }
    }
}
puts [format "clock gate enables: %d checked, %d timed, %d reached from the grant loop's %d registers" \
    [llength $enables] [dict size $timed] [dict size $reached] [llength $sources]]
if {$untimed > 0} {
    puts "FAIL grant_loop: $untimed of [llength $enables] clock gate enables end no timed path"
    incr failures
}
if {[dict size $reached] > 0} {
    puts "FAIL grant_loop: the grant loop reaches [dict size $reached] of [llength $enables] clock gate enables"
    incr failures
}

# Fail below the least slack asked for
set least [expr {[info exists ::env(LEAST_SLACK)] ? $::env(LEAST_SLACK) : 0}]
if {$loop_slack < $least} {
    puts [format "FAIL grant_loop: %.1f ps is under %.1f ps" $loop_slack $least]
    incr failures
}
if {$mask_slack < $least} {
    puts [format "FAIL grant_loop: a path from loop_mask_q has %.1f ps, under %.1f ps" $mask_slack $least]
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS grant_loop"
