# Placed design against its constraints, macros and supplies

set failures 0
proc result {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok: $message"
    } else {
        puts "  FAIL: $message"
        incr failures
    }
}

# Read the placed database with the slow corner
set platform $::env(PLATFORM_DIR)
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_*.lib*] { read_liberty $file }
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Read the constraints, noting each query that finds nothing
# Each query command is wrapped for the time of read_sdc.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
puts "constraints"
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
foreach query $unmatched { puts "    matches nothing: $query" }
result {[llength $unmatched] == 0} "every query of [file tail $::env(SDC_FILE)] matches ([llength $unmatched] match nothing)"

# Look for endpoints, ports and registers that no constraint reaches
# The resets, and scan_in in this mode, are bounded by set_max_delay alone, and so are
# the scan inputs of the chains' first flops, which only scan_in reaches.
set asynchronous_inputs {core_rst_n presetn scan_in*}
proc bounded {name} {
    foreach pattern $::asynchronous_inputs {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set report $::env(WORK_DIR)/check_setup.txt
check_setup -verbose > $report
set stream [open $report]
set section ""
set gaps 0
while {[gets $stream line] >= 0} {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set item [string trim $line]
    if {$item eq "" || [string match "generated-by:*" $item]} continue
    if {[string match "*missing set_input_delay*" $section] && [bounded $item]} continue
    if {[string match "*unconstrained endpoint*" $section]} {
        set starts [get_fanin -to [get_pins $item] -startpoints_only]
        set from_bounded [expr {[llength $starts] > 0}]
        foreach start $starts {
            if {![bounded [get_full_name $start]]} { set from_bounded 0 }
        }
        if {$from_bounded} continue
    }
    incr gaps
    if {$gaps <= 10} { puts "    $section $item" }
}
close $stream
result {$gaps == 0} "check_setup finds no unconstrained endpoint, unclocked register or port without delay ($gaps)"

# Check the SRAMs
puts "macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "orientation [$inst getOrient]" }
    foreach other $macros {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    if {[llength $problems]} {
        incr illegal
        puts "    [$inst getName]: [join $problems {, }]"
    }
}
result {[llength $macros] == 10 && $illegal == 0} "[llength $macros] SRAMs placed, fixed and apart, R0 or MY, inside the core ($illegal illegal)"

# Check every supply pin and the grid
# Cells are not on their rows before detailed placement, so the grid is checked as
# a floorplan: wires, vias and SRAM pins.
puts "supplies"
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open
            if {$open <= 5} { puts "    [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
        }
    }
}
result {$open == 0} "every supply pin on its net ($open are not)"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    result {$ok} "grid of $net connected[expr {$ok ? {} : ": $message"}]"
}

if {$failures} {
    puts "FAIL: $failures flow checks"
    exit 1
}
puts "PASS: flow checks"
