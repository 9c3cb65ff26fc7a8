# Clock gating slack of one mode at one corner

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

# Find the enable and test enable pins of every clock gate
# The pins are looked up from the timer's own cells, since a name with escaped brackets
# (the lane and bank gates) does not survive a rewrite into a pin pattern.
set pins {}
set gates 0
set missing 0
foreach cell [get_cells -quiet * -filter "ref_name =~ ICG*"] {
    incr gates
    foreach name {ENA SE} {
        set pin [get_pins -quiet "[get_full_name $cell]/$name"]
        if {$pin eq ""} { incr missing } else { lappend pins $pin }
    }
}
if {$gates == 0 || $gates != [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {string match ICG* [[$inst getMaster] getName]}] 1]]} {
    puts "FAIL gating: $gates clock gates found by the timer in [file tail $::env(DEF_FILE)], not every one in the layout"
    exit 1
}
if {$missing} {
    puts "FAIL gating: $missing enable or test enable pins of the $gates clock gates not found"
    exit 1
}

# Report the worst setup and hold check at those pins
set label "$::env(MODE) $::env(CORNER)"
foreach side {max min} {
    set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "gating: $label [expr {$side eq "max" ? "setup" : "hold"}]: no timed check at [llength $pins] gate pins"
        continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts [format "gating: %s %s: %d gate pins timed of %d, worst %.1f ps at %s" $label \
        [expr {$side eq "max" ? "setup" : "hold"}] [llength $paths] [llength $pins] $slack \
        [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
        puts "FAIL gating: $label negative slack"
        exit 1
    }
    if {$::env(MODE) eq "func" && [llength $paths] < $gates} {
        puts "FAIL gating: $label: [expr {$gates - [llength $paths]}] of the $gates gate enables have no timed check"
        exit 1
    }
}
puts "PASS gating: $label"
