# Slack of the paths through the cells that a functional ECO added

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_$::env(CORNER)_nldm_*.lib*] { read_liberty $file }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Collect the output pins of every cell that the change list adds
set pins {}
set cells 0
set changes [open $::env(CHANGES_FILE)]
while {[gets $changes line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ni {cell flop}} continue
    incr cells
    set name [string map {\\ \\\\ [ \\[ ] \\]} [lindex $fields 1]]
    set output [expr {[lindex $fields 0] eq "flop" ? "QN" : "Y"}]
    set pin [get_pins -quiet "$name/$output"]
    if {$pin eq ""} {
        puts "FAIL eco paths: no cell [lindex $fields 1] in [file tail $::env(DEF_FILE)]"
        exit 1
    }
    lappend pins $pin
}
close $changes
if {$cells == 0} {
    puts "FAIL eco paths: no new cell in $::env(CHANGES_FILE)"
    exit 1
}

# Report the worst setup and hold path through them
set label "$::env(MODE) $::env(CORNER)"

# A path found earlier is freed by the next search, so keep its figures, not the path
foreach side {max min} {
    set worst ""
    foreach pin $pins {
        set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
        puts "FAIL eco paths: $label $check: no timed path through the $cells new cells"
        exit 1
    }
    lassign $worst slack start end
    puts [format "eco paths: %s %s: worst %.1f ps, %s to %s, through %d new cells" $label $check $slack \
        $start $end $cells]
}
