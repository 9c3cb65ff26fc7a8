# Paths of one mode and corner at a given core period

package require json

proc fail {message} {
    puts "FAIL period_paths: $message"
    exit 1
}

# Check the inputs
foreach name {PLATFORM_DIR DEF_FILE SPEF_FILE SDC_FILE MODE CORNER CORE_PERIOD_PS OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {DEF_FILE SPEF_FILE SDC_FILE} {
    if {![file isfile $::env($name)]} {
        fail "no file $::env($name) ($name)"
    }
}
set corner $::env(CORNER)
set sides {SS max FF min}
if {![dict exists $sides $corner]} {
    fail "CORNER is $corner, not SS or FF"
}
set side [dict get $sides $corner]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set margin [expr {[info exists ::env(MARGIN_PS)] && $::env(MARGIN_PS) ne "" ? $::env(MARGIN_PS) : 0}]
set label "$::env(MODE) $corner $::env(CORE_PERIOD_PS) ps"
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
puts "period_paths: $label, $check, DEF $::env(DEF_FILE), SPEF $::env(SPEF_FILE)"

# Read the libraries
puts "period_paths: reading the libraries"
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
# Read the layout flow's own Liberty files by date. The folder holds a second SIMPLE
# library of RVT at FF and the FAKE flops too, which a glob would mix in.
foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }

    # Read a copy of the flops and clock gates without the condition on the gates' falling arc
    # With SE held at 1 in the shift mode, OpenSTA takes that conditional arc, which has no
    # rising edge, in place of the plain CLK to GCLK arc, and every register behind a gate
    # goes untimed. Without the condition both arcs stay.
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set source [open $platform/lib/NLDM/$name]
    set text [read $source]
    close $source
    set gates [regexp -all {cell \(ICG} $text]
    set dropped [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
    if {$gates == 0 || $dropped != $gates} {
        fail "$name: $dropped conditions dropped for $gates clock gates"
    }
    file mkdir $out_dir/liberty
    set copy [open $out_dir/liberty/$name w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $out_dir/liberty/$name
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, parasitics and constraints
puts "period_paths: reading the layout"
if {[catch {read_def $::env(DEF_FILE)} message]} {
    fail "read_def: $message"
}
# Read the SPEF before the constraints as well as after them. The port delays count
# from the mean clock arrival, which the SDC takes from the timer as it reads, and a
# set_load after a SPEF is timed wrongly until the SPEF is read again.
puts "period_paths: reading the parasitics and the constraints"
set ::clock_tree_built 1
set spef [list read_spef $::env(SPEF_FILE)]
foreach command [list $spef [list read_sdc $::env(SDC_FILE)] $spef] {
    if {[catch $command message]} {
        fail "[lindex $command 0]: $message"
    }
}

# Check that every net with a load has parasitics
# The timer lists drivers without parasitics, and a driver whose net has no load is
# left out of the extraction, so only drivers with a load count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    fail "no count in report_parasitic_annotation"
}
set unannotated {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set escaped [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $escaped]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $escaped]
    }
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
puts "period_paths: $drivers drivers without parasitics, [llength $unannotated] of them with a load"
if {[llength $unannotated]} {
    puts "    [join [lrange $unannotated 0 9] "\n    "]"
    fail "[llength $unannotated] loaded nets have no parasitics in [file tail $::env(SPEF_FILE)]"
}

# Time the design
puts "period_paths: timing"
set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set timed [dict create]
foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path endpoint]] 1
}

proc unit {pin} {
    if {[string first / $pin] < 0} {
        return (ports)
    }
    set instance [string range $pin 0 [string last / $pin]-1]
    if {[regexp {^([^.]+)\.} $instance -> top]} {
        return $top
    }
    # Give a clock gate of synthesis, placed at the top, to the unit it clocks
    set cell [get_cells [string map {[ \\[ ] \\]} $instance]]
    if {[string match ICG* [get_property $cell ref_name]]} {
        set pins [get_pins -of_objects $cell -filter "direction == output"]
        for {set level 0} {$level < 8} {incr level} {
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"]
            set named [lsearch -inline -glob [lmap load $loads { get_full_name $load }] *.*]
            if {$named ne ""} {
                return [lindex [split $named .] 0]
            }
            set pins [get_pins -quiet -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
        }
    }
    return (top)
}

proc register {pin} {
    set instance [string range $pin 0 [string last / $pin]-1]
    regsub {\$_[A-Z0-9]+_[A-Z0-9]+_$} $instance {} instance
    regsub {(\[\d+\])+$} $instance {} instance
    regsub {^clockgate\$_\d+$} $instance {clockgate$_*} instance
    return $instance
}

# Count the failing endpoints by unit
# A path found earlier is freed by the next search, so keep figures, never paths.
set limit 1000000
set worst_at [dict create]
foreach path [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
    -slack_max [expr {max(0.0, $margin)}]] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst_at $end] || $slack < [dict get $worst_at $end]} {
        dict set worst_at $end $slack
    }
}
if {[dict size $worst_at] >= $limit} {
    fail "the endpoints under the margin reach the limit of $limit"
}
set endpoints [open $out_dir/endpoints.tsv w]
puts $endpoints "# Endpoints with $check slack under $margin ps, $label (scripts/period_paths.tcl)"
puts $endpoints "endpoint\tunit\tslack_ps"
set failing [dict create]
set near [dict create]
dict for {end slack} $worst_at {
    set owner [unit $end]
    puts $endpoints [format "%s\t%s\t%.3f" $end $owner $slack]
    if {$slack < 0} {
        dict incr failing $owner
    }
    if {$slack < $margin} {
        dict incr near $owner
    }
}
close $endpoints
set failing_count [tcl::mathop::+ 0 {*}[dict values $failing]]
puts [format "period_paths: %s WNS %.3f ps, TNS %.3f ps, %d failing of %d timed endpoints" $check $wns $tns \
    $failing_count [dict size $timed]]
foreach {title counts} [list "failing endpoints" $failing "endpoints under $margin ps" $near] {
    if {$title ne "failing endpoints" && $margin == 0} continue
    puts "period_paths: $title by unit:"
    if {[dict size $counts] == 0} {
        puts "    none"
    }
    foreach {owner count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts [format "    %-24s %6d" $owner $count]
    }
}

# Read the figures of reported paths
# report_checks gives the clock paths and the pins' places in its JSON form.
proc path_reports {args} {
    with_output_to_variable text [list report_checks {*}$args -format json]
    if {[catch {json::json2dict $text} report]} {
        fail "unreadable JSON from report_checks $args"
    }
    return [dict get $report checks]
}

proc figures {path} {
    set ps 1e12
    set source [dict get $path source_path]
    set start [dict get [lindex $source 0] arrival]
    set launch ""
    set capture ""
    set clock_to_out ""
    if {[dict exists $path source_clock_path]} {
        set clock [dict get $path source_clock_path]
        set launch [expr {([dict get [lindex $clock end] arrival] - [dict get [lindex $clock 0] arrival]) * $ps}]
        set clock_to_out [expr {($start - [dict get [lindex $clock end] arrival]) * $ps}]
    }
    if {[dict exists $path target_clock_path]} {
        set clock [dict get $path target_clock_path]
        set capture [expr {([dict get [lindex $clock end] arrival] - [dict get [lindex $clock 0] arrival]) * $ps}]
    }
    set first [dict get [lindex $source 0] instance]
    set last [dict get [lindex $source end] instance]
    set cells {}
    set longest 0.0
    set longest_net ""
    set previous ""
    foreach point $source {
        set instance [dict get $point instance]
        if {$instance ne "" && $instance ni [list $first $last] && $instance ni $cells} {
            lappend cells $instance
        }
        if {$previous ne "" && [dict exists $point net] && (![dict exists $previous net]
                || [dict get $previous net] eq [dict get $point net])} {
            set length [expr {(abs([dict get $point x] - [dict get $previous x])
                + abs([dict get $point y] - [dict get $previous y])) * 1e6}]
            if {$length > $longest} {
                set longest $length
                set longest_net [dict get $point net]
            }
        }
        set previous $point
    }
    dict create start [dict get $path startpoint] end [dict get $path endpoint] \
        group [dict get $path path_group] slack [expr {[dict get $path slack] * $ps}] \
        arrival [expr {[dict get $path data_arrival_time] * $ps}] depth [llength $cells] \
        launch $launch capture $capture skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}] \
        crpr [expr {[dict get $path crpr] * $ps}] start_cell [dict get [lindex $source 0] cell] \
        clock_to_out $clock_to_out longest $longest longest_net $longest_net
}

proc number {value {format %.1f}} {
    expr {$value eq "" ? "-" : [format $format $value]}
}

proc show {title figures} {
    dict with figures {
        puts [format "    %-19s %8.1f ps  %s -> %s" $title $slack $start $end]
        puts [format "        arrival %.0f, depth %d, launch %s, capture %s, skew %s, longest net %.1f um (%s)" \
            $arrival $depth [number $launch] [number $capture] [number $skew] $longest $longest_net]
    }
}

# Report the twenty worst paths
set ranked {}
set ends {}
foreach path [path_reports -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set path_figures [figures $path]
    if {[dict get $path_figures end] in $ends} continue
    lappend ends [dict get $path_figures end]
    lappend ranked [list [dict get $path_figures slack] $path_figures]
}
if {[llength $ranked] == 0} {
    fail "report_checks found no path"
}
set worst_paths [lmap pair [lrange [lsort -real -index 0 $ranked] 0 19] { lindex $pair 1 }]
set table [open $out_dir/worst.tsv w]
puts $table "# Twenty worst $check paths, $label (scripts/period_paths.tcl)"
puts $table [join {rank slack_ps arrival_ps depth launch_ps capture_ps skew_ps crpr_ps clock_to_out_ps longest_net_um \
    longest_net start_cell group start end} \t]
puts "period_paths: the [llength $worst_paths] worst $check paths:"
set rank 0
foreach path_figures $worst_paths {
    incr rank
    show "#$rank" $path_figures
    dict with path_figures {
        puts $table [join [list $rank [number $slack %.3f] [number $arrival %.0f] $depth [number $launch] \
            [number $capture] [number $skew] [number $crpr] [number $clock_to_out] [number $longest] $longest_net \
            $start_cell $group $start $end] \t]
    }
}
close $table

# Report the port paths by interface
set interfaces {
    stream {m_axis_*}
    pass-through {pt_in_* pt_out_*}
    axi {m_axi_*}
    apb {apb_* irq}
}
puts "period_paths: port paths, worst $check slack of each interface:"
dict for {interface patterns} $interfaces {
    foreach {direction option} {input -from output -to} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {[llength $ports] == 0} {
            fail "no $direction port matches $patterns"
        }
        set paths [path_reports -path_delay $side $option $ports -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            fail "no timed path $option the $interface ${direction}s"
        }
        show "$interface $direction" [figures [lindex $paths 0]]
    }
}

# Report what the ready port loads
set ready [get_ports m_axis_tready]
set loaded [dict create]
foreach path [find_timing_paths -path_delay $side -from $ready -group_path_count $limit -endpoint_path_count 1] {
    set name [register [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    dict incr loaded "$name count"
    if {![dict exists $loaded "$name slack"] || $slack < [dict get $loaded "$name slack"]} {
        dict set loaded "$name slack" $slack
    }
}
if {[dict size $loaded] == 0} {
    fail "no timed path from m_axis_tready"
}
set loads [lsort -real -index 0 [lmap name [lsort -unique [lmap key [dict keys $loaded] { lindex $key 0 }]] {
    list [dict get $loaded "$name slack"] $name [dict get $loaded "$name count"]
}]]
puts "period_paths: m_axis_tready loads [llength $loads] registers and gates; worst $check slack into each:"
foreach load [lrange $loads 0 11] {
    puts [format "    %8.1f ps  %s (%d endpoints)" {*}$load]
}
set credit [get_cells -quiet {u_stream.credit_q*}]
if {[llength $credit] == 0} {
    fail "no register u_stream.credit_q"
}
set paths [path_reports -path_delay $side -from $ready -to $credit -group_path_count 1]
if {[llength $paths] == 0} {
    fail "no timed path from m_axis_tready to u_stream.credit_q"
}
set credit_path [figures [lindex $paths 0]]
puts "period_paths: m_axis_tready to the credit count:"
show credit $credit_path

# Report the paths into the register that drives m_axis_tdata
set cells {}
set names {}
foreach path [find_timing_paths -path_delay $side -to [get_ports {m_axis_tdata*}] -group_path_count 1000 \
    -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    lappend cells [get_cells -of_objects $start]
    set name [register [get_full_name $start]]
    if {$name ni $names} {
        lappend names $name
    }
}
if {[llength $cells] == 0} {
    fail "no timed path to m_axis_tdata"
}
puts "period_paths: m_axis_tdata is driven by [join $names ", "] ([llength $cells] cells)"
set paths [path_reports -path_delay $side -to $cells -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    fail "no timed path into [join $names ", "]"
}
show data [figures [lindex $paths 0]]
set sources [dict create]
foreach path [find_timing_paths -path_delay $side -to $cells -group_path_count $limit -endpoint_path_count 1] {
    set name [register [get_full_name [get_property $path startpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $sources $name] || $slack < [dict get $sources $name]} {
        dict set sources $name $slack
    }
}
foreach {name slack} [lsort -stride 2 -index 1 -real $sources] {
    puts [format "    %-19s %8.1f ps  from %s" "" $slack $name]
}

# Report the clock gates that drive that register
set gates [dict create]
foreach cell $cells {
    set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    set driver [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
    if {[string match ICG* [get_property $driver ref_name]]} {
        dict set gates [get_full_name $driver] $driver
    }
}
set gates [dict values $gates]
if {[llength $gates] == 0} {
    puts "    no clock gate drives [join $names ", "]"
} else {
    set paths [path_reports -path_delay $side -to [get_pins -of_objects $gates -filter "lib_pin_name == ENA"] \
        -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no timed path to the enables of [llength $gates] clock gates"
    }
    show "[llength $gates] gates" [figures [lindex $paths 0]]
}

# Report the grant loop group
set loop_failing 0
set loop_count 0
foreach path [find_timing_paths -path_group grant_loop -path_delay $side -group_path_count $limit \
    -endpoint_path_count 1] {
    incr loop_count
    if {[get_property $path slack] < 0} {
        incr loop_failing
    }
}
set paths [path_reports -path_group grant_loop -path_delay $side -group_path_count 1]
if {$loop_count == 0 || [llength $paths] == 0} {
    fail "no path in the group grant_loop"
}
set loop [figures [lindex $paths 0]]
puts "period_paths: grant_loop, $loop_count endpoints, $loop_failing failing:"
show grant_loop $loop

# Write the full reports
set report $out_dir/paths.rpt
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay $side -from $ready -to $credit -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $report
report_checks -path_delay $side -path_group grant_loop -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $report
if {[file size $report] == 0} {
    fail "empty report $report"
}

puts [format "period_paths: %s: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints; %s %.1f ps; %s %.1f ps" \
    $label $check $wns $tns $failing_count "m_axis_tready to credit" [dict get $credit_path slack] \
    grant_loop [dict get $loop slack]]
