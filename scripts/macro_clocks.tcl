# SRAM clock arrival against the pin flops

proc fail {message} {
    puts "FAIL macro_clocks: $message"
    exit 1
}

# Check the inputs
foreach name {PLATFORM_DIR DEF_FILE SPEF_FILE SDC_FILE CORNER CORE_PERIOD_PS OUT_FILE} {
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
if {$corner ni {SS FF}} {
    fail "CORNER is $corner, not SS or FF"
}
puts "macro_clocks: $corner at $::env(CORE_PERIOD_PS) ps, DEF $::env(DEF_FILE), SPEF $::env(SPEF_FILE)"

# Read the libraries
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
# Read the flow's own Liberty files by date, as the folder also holds older copies
foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, then the parasitics before and after the constraints
# The port delays count from the mean clock arrival, which the SDC takes as it reads.
if {[catch {read_def $::env(DEF_FILE)} message]} {
    fail "read_def: $message"
}
set ::clock_tree_built 1
set spef [list read_spef $::env(SPEF_FILE)]
foreach command [list $spef [list read_sdc $::env(SDC_FILE)] $spef] {
    if {[catch $command message]} {
        fail "[lindex $command 0]: $message"
    }
}

# Check that every driver with a load has parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    fail "no count in report_parasitic_annotation"
}
set loaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set escaped [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $escaped]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $escaped]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr loaded
    }
    # Stop at the hundredth, as a wrong SPEF leaves most nets bare and each look-up is slow
    if {$loaded >= 100} break
}
if {$loaded > 0} {
    fail "$loaded loaded nets have no parasitics in [file tail $::env(SPEF_FILE)][expr {$loaded >= 100 ? " (counted up to 100)" : ""}]"
}

# Midway between early and late arrival, as the clock tree report takes it
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find every register clock pin of core_clk
set clock_pin [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks core_clk]] {
    dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

# Measure the registers' spread, the SRAMs left out
set times {}
dict for {name pin} $clock_pin {
    if {[string match fakeram* [get_property [get_cells $name] ref_name]]} continue
    lappend times [arrival $pin]
}
set register_spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
puts [format "macro_clocks: %s core_clk registers %d, mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f" $corner \
    [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $register_spread]

# Flops that drive a macro's inputs or capture its read data
proc flop_arrivals {cells} {
    global clock_pin
    set result {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $clock_pin $name] && ![string match fakeram* [get_property $cell ref_name]]} {
            dict set result $name [arrival [dict get $clock_pin $name]]
        }
    }
    return $result
}

proc slack_of {paths} {
    if {[llength $paths] == 0} {
        return ""
    }
    return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

set out [open $::env(OUT_FILE) w]
puts $out [join {corner macro master clock_ps inputs input_mean_ps input_min_ps input_max_ps captures capture_mean_ps \
    capture_min_ps capture_max_ps offset_ps capture_offset_ps input_hold_ps read_setup_ps} \t]
set sram_count 0
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    incr sram_count
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set clock [arrival [get_pins $name/clk]]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set drivers [flop_arrivals [get_fanin -to $inputs -startpoints_only -only_cells]]
    set captures [flop_arrivals [get_fanout -from $outputs -endpoints_only -only_cells]]
    if {[dict size $drivers] == 0 || [dict size $captures] == 0} {
        fail "$name has [dict size $drivers] input flops and [dict size $captures] capture flops"
    }
    set driver_times [dict values $drivers]
    set capture_times [dict values $captures]

    # Worst hold into its inputs at FF and worst setup from its read data at SS
    set hold ""
    set setup ""
    if {$corner eq "FF"} {
        set hold [slack_of [find_timing_paths -to $inputs -path_delay min -group_path_count 1]]
    } else {
        set setup [slack_of [find_timing_paths -from $cell -path_delay max -group_path_count 1]]
    }
    set row [list $corner $name $master $clock [dict size $drivers] [mean $driver_times] \
        [tcl::mathfunc::min {*}$driver_times] [tcl::mathfunc::max {*}$driver_times] [dict size $captures] \
        [mean $capture_times] [tcl::mathfunc::min {*}$capture_times] [tcl::mathfunc::max {*}$capture_times] \
        [expr {$clock - [mean $driver_times]}] [expr {$clock - [mean $capture_times]}] $hold $setup]
    puts $out [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer $value] \
        ? [format %.1f $value] : $value}}] \t]
    puts [format "macro_clocks: %s %-20s clk %6.1f ps, %3d input flops mean %6.1f (%6.1f to %6.1f), %3d capture flops\
        mean %6.1f (%6.1f to %6.1f), offset %+6.1f ps%s" $corner $name $clock [dict size $drivers] [mean $driver_times] \
        [tcl::mathfunc::min {*}$driver_times] [tcl::mathfunc::max {*}$driver_times] [dict size $captures] \
        [mean $capture_times] [tcl::mathfunc::min {*}$capture_times] [tcl::mathfunc::max {*}$capture_times] \
        [expr {$clock - [mean $driver_times]}] \
        [expr {$hold ne "" ? [format ", input hold %+.1f ps" $hold] : [format ", read setup %+.1f ps" $setup]}]]
}
close $out
if {$sram_count == 0} {
    fail "no SRAM macro in $::env(DEF_FILE)"
}
puts "macro_clocks: $sram_count macros, table $::env(OUT_FILE)"
