# Power by group on the workload

package require json

set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set work $::env(WORK_DIR)
set tsv_file $::env(TSV_FILE)
set limit $::env(UNANNOTATED_LIMIT)

proc fail {message} {
    puts "FAIL power_groups: $message"
    exit 1
}

proc mw {watts} { expr {$watts * 1e3} }

# Quiet the warnings on the libraries' timing groups of output pins
suppress_message STA 1212

# Check the inputs
set spef_file $out/parasitics/TT.spef
set activity_file $out/activity/activity.tcl
set report_file $out/report.json
foreach {what path} [list layout $out/layout/final.odb parasitics $spef_file activity $activity_file \
                         "sign-off report" $report_file constraints $sdc_file] {
    if {![file isfile $path]} { fail "no $what file $path" }
    puts "power: $what [file normalize $path]"
}

# Read the layout and the typical libraries
# The layout goes first, so that the libraries' cells without a LEF view are not listed.
# The standard cells go next, so that the constraints' times and loads are read in
# their units (ps, fF) and not in the SRAMs' (ns, pF).
read_db $out/layout/final.odb
set libs $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] { read_liberty $file }
}

# Read each SRAM with its read arc made combinational
# The power engine carries activity forward along timing arcs and skips clock-to-output
# arcs, so every pin behind an SRAM output would otherwise lose the activity set on it.
# The SRAM's own power tables are kept as they are.
file mkdir $work
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    set stream [open $libs/$macro.lib]
    set text [read $stream]
    close $stream
    if {[regsub -all {timing_type : rising_edge;} $text {timing_type : combinational;} text] == 0} {
        fail "no clock-to-output arc to change in $libs/$macro.lib"
    }
    set stream [open $work/$macro.lib w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $work/$macro.lib
}

# Sort the cells into groups
set insts [sta::network_leaf_instances]
set physical 0
set clock_nets {}
array set group {}
array set clock_ports {}
foreach inst $insts {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        incr physical
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[$pin net] ne "NULL"} { fail "[get_full_name $inst] drives a net and has no Liberty cell" }
        }
        continue
    }
    set name [get_full_name $inst]
    set cell_name [get_name $cell]
    if {![info exists clock_ports($cell_name)]} {
        set clock_ports($cell_name) {}
        foreach port [get_lib_pins -of_objects $cell] {
            if {[get_property $port is_clock]} { lappend clock_ports($cell_name) [get_name $port] }
        }
    }
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        set group($name) srams
    } elseif {[string match ICG* $cell_name]} {
        set group($name) clock_tree
    } elseif {[llength $clock_ports($cell_name)]} {
        set group($name) flops
    } else {
        set group($name) logic
    }
    foreach port $clock_ports($cell_name) {
        set pin [$inst find_pin $port]
        if {$pin ne "NULL" && [$pin net] ne "NULL"} { lappend clock_nets [$pin net] }
    }
}

# Walk back from every clock pin to the clock ports
# Each buffer and inverter on the way joins the clock tree. A clock gate's input net is
# reached from its own clock pin, so the walk need not pass through the gate.
array set seen {}
while {[llength $clock_nets]} {
    set net [lindex $clock_nets end]
    set clock_nets [lreplace $clock_nets end end]
    set net_name [get_full_name $net]
    if {[info exists seen($net_name)]} continue
    set seen($net_name) 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [$driver instance]
        set cell [$inst liberty_cell]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set group([get_full_name $inst]) clock_tree
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                if {[$pin net] ne "NULL"} { lappend clock_nets [$pin net] }
            }
        } elseif {![string match ICG* [get_name $cell]]} {
            puts "power: clock net $net_name is driven by [get_full_name $inst] ([get_name $cell]), left in its group"
        }
    }
}

set names {flops clock_tree logic srams}
foreach name $names { set cells($name) 0 }
foreach {inst name} [array get group] { incr cells($name) }
puts "power: [llength $insts] instances, $physical of them without Liberty (fill, decap, taps); [array size seen] clock nets"
puts "power: cells by group: [join [lmap name $names { format "%s %d" $name $cells($name) }] {, }]"
foreach name $names {
    if {$cells($name) == 0} { fail "no cell falls in the group $name" }
}

# Read the parasitics
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

# Check that every net with a load has parasitics
# A driver whose net reaches no load (a spare output, an unused input) has no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report: [string range $annotation 0 200]"
}
set bare_nets 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
        set net [$pin net]
    } elseif {[get_ports -quiet $driver] ne ""} {
        set net [get_nets -quiet $driver]
    } else {
        fail "cannot find $driver of the parasitic annotation report"
    }
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        if {[incr bare_nets] <= 5} { puts "power: no parasitics on the net of $driver" }
    }
}
set nets [llength [get_nets -quiet *]]
set bare_share [expr {100.0 * $bare_nets / max($nets, 1)}]
puts [format "power: parasitics on %d of %d nets (%.3f%% without, at most %s%%)" \
    [expr {$nets - $bare_nets}] $nets $bare_share $limit]
if {$bare_share > $limit} { fail [format "%.3f%% of the nets have no parasitics" $bare_share] }

# Set the port drivers and loads of the constraints
# The clocks are made only for 'all_inputs -no_clocks' and are deleted again. While a
# clock is defined, the power engine can give the tree the clock's own toggle rate in
# place of the workload's, which would count a gated branch as free running.
# The SDC takes the core period from CORE_PERIOD_PS into a variable, so lines that set a
# variable from the environment are run too.
set stream [open $sdc_file]
set port_lines 0
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(create_clock|set_driving_cell|set_load) } $line -> command]
        || [regexp {^(set) \w+ \$::env\(\w+\)$} $line -> command]} {
        eval $line
        if {$command ni {create_clock set}} { incr port_lines }
    }
}
close $stream
foreach clock [all_clocks] { delete_clock $clock }
if {$port_lines == 0} { fail "no set_driving_cell or set_load in $sdc_file" }

# Read the activity of the workload run
puts "power: reading the activity"
namespace eval ::so {}
if {[catch { source $activity_file } message]} { fail "cannot read the activity: $message" }
if {![array exists ::so::activity]} { fail "$activity_file sets no activity" }
set entries [array size ::so::activity]

# Check that the activity belongs to this netlist
set matched 0
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
    if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $object]])]} { incr matched }
}
set pins 0
set bare_pins 0
foreach inst $insts {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            if {[incr bare_pins] <= 5} { puts "power: no activity on [get_full_name $pin]" }
        }
    }
}
set bare_share [expr {100.0 * $bare_pins / max($pins, 1)}]
set stray_share [expr {100.0 * ($entries - $matched) / max($entries, 1)}]
puts [format "power: activity on %d of %d cell pins (%.3f%% without, at most %s%%)" \
    [expr {$pins - $bare_pins}] $pins $bare_share $limit]
puts [format "power: %d of %d activity entries name no pin or port (%.3f%%, at most %s%%)" \
    [expr {$entries - $matched}] $entries $stray_share $limit]
set faults {}
if {$bare_share > $limit} { lappend faults [format "%.3f%% of the cell pins have no activity" $bare_share] }
if {$stray_share > $limit} { lappend faults [format "%.3f%% of the activity entries name no pin or port" $stray_share] }
foreach fault $faults { puts "FAIL power_groups: $fault" }
if {[llength $faults]} { exit 1 }

# Add up each group
puts "power: adding up [expr {[llength $insts] - $physical}] cells"
foreach name $names {
    foreach part {internal switching leakage} { set sum($name,$part) 0.0 }
}
set scene [sta::cmd_scene]
foreach inst $insts {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name $group([get_full_name $inst])
    foreach part {internal switching leakage} watts [lrange [sta::instance_power $inst $scene] 0 2] {
        set sum($name,$part) [expr {$sum($name,$part) + $watts}]
    }
}
foreach name $names {
    if {$sum($name,internal) + $sum($name,switching) + $sum($name,leakage) <= 0.0} {
        fail "the group $name has no power"
    }
}
set cells(std_cells) [expr {$cells(flops) + $cells(clock_tree) + $cells(logic)}]
set cells(total) [expr {$cells(std_cells) + $cells(srams)}]
foreach part {internal switching leakage} {
    set sum(std_cells,$part) [expr {$sum(flops,$part) + $sum(clock_tree,$part) + $sum(logic,$part)}]
    set sum(total,$part) [expr {$sum(std_cells,$part) + $sum(srams,$part)}]
}
foreach name [concat $names std_cells total] {
    set sum($name,all) [expr {$sum($name,internal) + $sum($name,switching) + $sum($name,leakage)}]
}

# Report the groups and write them as TSV
set labels {flops flops clock_tree "clock tree" logic logic std_cells "standard cells" srams SRAMs total total}
set tsv [open $tsv_file w]
puts $tsv [join {group cells internal_mw switching_mw leakage_mw total_mw} "\t"]
puts ""
puts [format "%-16s %7s %10s %10s %10s %10s" "TT, mW" cells internal switching leakage total]
foreach row {flops clock_tree logic std_cells srams total} {
    set values [lmap part {internal switching leakage all} { mw $sum($row,$part) }]
    puts [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f" [dict get $labels $row] $cells($row) {*}$values]
    puts $tsv [join [list $row $cells($row) {*}[lmap value $values { format %.4f $value }]] "\t"]
}
close $tsv
puts ""

# Compare with the sign-off's figures
# The sign-off adds the specification's power of each SRAM to its Liberty power, in the
# total and in the macro figure alike.
set stream [open $report_file]
set figures [dict get [json::json2dict [read $stream]] figures]
close $stream
set pairs {
    internal_power_mw total,internal switching_power_mw total,switching leakage_power_mw total,leakage
    clock_power_mw clock_tree,all sequential_power_mw flops,all combinational_power_mw logic,all
    macro_power_mw srams,all power_mw total,all
}
foreach {figure ours} $pairs {
    if {![dict exists $figures $figure]} { fail "no figure $figure in $report_file" }
}
set counted [expr {[dict get $figures internal_power_mw] + [dict get $figures switching_power_mw] \
    + [dict get $figures leakage_power_mw]}]
set extra [expr {[dict get $figures power_mw] - $counted}]
puts [format "%-22s %10s %10s" "sign-off figure" sign-off here]
set worst_figure ""
set worst 0.0
foreach {figure ours} $pairs {
    set theirs [dict get $figures $figure]
    set here [mw $sum($ours)]
    puts [format "%-22s %10.3f %10.3f" $figure $theirs $here]
    set apart [expr {$figure in {macro_power_mw power_mw} ? $theirs - $extra - $here : $theirs - $here}]
    if {abs($apart) > abs($worst)} {
        set worst $apart
        set worst_figure $figure
    }
}
set apart_text [expr {abs($worst) < 0.0005 ? "every figure agrees to 0.001 mW"
    : [format "the largest difference is in %s, where the sign-off's is %.3f mW %s" $worst_figure \
          [expr {abs($worst)}] [expr {$worst > 0 ? "higher" : "lower"}]]}]
puts [format "power: the sign-off counts the %d SRAMs again at %.3f mW each (%.3f mW) in power_mw and\
    macro_power_mw, and apart from that %s" $cells(srams) [expr {$extra / $cells(srams)}] $extra $apart_text]
puts "power: table in $tsv_file"

# Each SRAM's clock rate against its access rate
# The clock rate is the share of core clock cycles in which the macro's clock pin has an
# edge, read from the workload's activity on that pin and on its gate's clock input. With
# ACCESS_FILE, each macro's measured access rate (cycles with ce_q high), it may not
# exceed that by more than ACCESS_MARGIN, since a gated macro sees no other edge.
set access [dict create]
if {[info exists ::env(ACCESS_FILE)] && $::env(ACCESS_FILE) ne ""} {
    if {![file isfile $::env(ACCESS_FILE)]} { fail "no access rate file $::env(ACCESS_FILE)" }
    set stream [open $::env(ACCESS_FILE)]
    set header [split [gets $stream] "\t"]
    set columns [lmap name {period_ns macro rate} {lsearch -exact $header $name}]
    if {-1 in $columns} { fail "$::env(ACCESS_FILE) lacks a period_ns, macro or rate column" }
    lassign $columns period_column macro_column rate_column
    while {[gets $stream line] >= 0} {
        if {$line eq ""} continue
        set fields [split $line "\t"]
        set period [lindex $fields $period_column]
        set rate [lindex $fields $rate_column]
        if {![string is double -strict $period] || ![string is double -strict $rate]} {
            fail "unparsed access rate line: $line"
        }
        if {abs($period * 1000.0 - $::env(CORE_PERIOD_PS)) < 0.01} {
            dict set access [lindex $fields $macro_column] $rate
        }
    }
    close $stream
    if {[dict size $access] == 0} { fail "no access rate at $::env(CORE_PERIOD_PS) ps in $::env(ACCESS_FILE)" }
}
set margin [expr {[info exists ::env(ACCESS_MARGIN)] ? $::env(ACCESS_MARGIN) : 0.01}]
puts ""
puts [format "%-22s %10s %10s %10s" SRAM "clock rate" "access" "TT, mW"]
set overclocked 0
foreach inst $insts {
    set name [get_full_name $inst]
    if {![info exists group($name)] || $group($name) ne "srams"} continue
    set plain [string map {\\ {}} $name]
    set gate_input [get_pins -quiet "[regsub {u_ram$} $name u_ram_gate.u_icg]/CLK"]
    if {$gate_input eq ""} { fail "no clock gate found for $plain" }
    set clock_activity [get_property [get_pins "$name/clk"] activity]
    set gate_activity [get_property $gate_input activity]
    if {[lindex $clock_activity 2] ne "user" || [lindex $gate_activity 2] ne "user"} {
        fail "the workload's activity does not name the clock pin of $plain or of its gate"
    }
    set edges [lindex $clock_activity 0]
    set cycles [lindex $gate_activity 0]
    if {$cycles <= 0} { fail "no clock activity at the gate of $plain" }
    set rate [expr {$edges / $cycles}]
    set watts [expr {[tcl::mathop::+ {*}[lrange [sta::instance_power $inst $scene] 0 2]]}]
    set accessed [expr {[dict exists $access $plain] ? [format %.4f [dict get $access $plain]] : "-"}]
    puts [format "%-22s %10.4f %10s %10.3f" $plain $rate $accessed [mw $watts]]
    if {[dict size $access]} {
        if {![dict exists $access $plain]} { fail "no access rate for $plain in $::env(ACCESS_FILE)" }
        if {$rate > [dict get $access $plain] + $margin} {
            puts [format "FAIL power_groups: %s is clocked in %.4f of the cycles and accessed in %.4f" \
                $plain $rate [dict get $access $plain]]
            incr overclocked
        }
    }
}
if {$overclocked} { exit 1 }
