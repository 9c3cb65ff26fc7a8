# Worst setup slack of each register group at the slow corner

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

# Read the constraints behind the tree, and the parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
read_spef $::env(SPEF_FILE)
puts "ungated: DEF [file tail $::env(DEF_FILE)], SPEF [file tail $::env(SPEF_FILE)]"

# Read the groups, one register bit a line
set members [dict create]
set stream [open $::env(GROUPS_FILE)]
while {[gets $stream line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] group reason instance
    dict lappend members $group $instance
}
close $stream
if {[dict size $members] == 0} {
    puts "FAIL ungated: no group in $::env(GROUPS_FILE)"
    exit 1
}

# Take the worst slack at the data pins of each group
# A name holds brackets, which a pattern reads as a set of characters, so they are
# escaped and the pin found is checked by its full name.
set missing 0
set out [open $::env(OUT_FILE) w]
puts $out "# group\tbits\tslack\tpin"
dict for {group instances} $members {
    set worst ""
    set worst_pin "-"
    foreach instance $instances {
        set name "$instance/D"
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
            puts "FAIL ungated: no pin $name in the layout"
            incr missing
            continue
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $name
        }
    }
    set shown [expr {$worst eq "" ? "untimed" : [format "%.2f" $worst]}]
    puts $out "$group\t[llength $instances]\t$shown\t$worst_pin"
}
close $out

# Report the worst group
if {$missing > 0} {
    puts "FAIL ungated: $missing register bits of the list are not in the layout"
    exit 1
}
puts [format "ungated: %d groups timed, design worst setup slack %.1f ps" [dict size $members] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
