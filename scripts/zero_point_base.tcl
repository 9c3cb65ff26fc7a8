# Zero-point ECO: release 1.3's routed layout around the output register

package require json

proc fail {message} {
    puts "FAIL zero_point_base: $message"
    exit 1
}

# Check the inputs
foreach name {PLATFORM_DIR DEF_FILE OUT_DIR FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set figures $::env(FIGURES)
if {$figures ni {layout timing}} {
    fail "FIGURES is $figures, not layout or timing"
}
set needed [dict get {layout {SPARE_FILE} timing {SPEF_FILE SDC_FILE CORNER CORE_PERIOD_PS}} $figures]
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set inputs [concat DEF_FILE [lsearch -all -inline -glob $needed *_FILE]]
if {$figures eq "timing"} {
    set sides {SS max FF min}
    if {![dict exists $sides $::env(CORNER)]} {
        fail "CORNER is $::env(CORNER), not SS or FF"
    }
    set corner $::env(CORNER)
    set side [dict get $sides $corner]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
}
foreach name $inputs {
    if {![file isfile $::env($name)]} {
        fail "no file $::env($name) ($name)"
    }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set radius 50.0
set margin 20.0

# Read the layout
puts "zero_point_base: $figures figures, DEF $::env(DEF_FILE)"
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
if {$figures eq "timing"} {
    # Read the layout flow's own Liberty files by date, as scripts/period_paths.tcl does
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
}
if {[catch {read_def $::env(DEF_FILE)} message]} {
    fail "read_def: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Manhattan gap between two boxes, or a point and a box
proc gap {a b} {
    if {[llength $a] == 2} {
        lappend a {*}$a
    }
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max($bx0 - $ax1, 0.0, $ax0 - $bx1) + max($by0 - $ay1, 0.0, $ay0 - $by1)}
}

proc place {values} {
    format "(%s)" [join [lmap value $values { format %.2f $value }] ", "]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the 15 flops of bit 7 of bytes 1 to 15
set flops {}
for {set byte 1} {$byte < 16} {incr byte} {
    set bit [expr {8 * $byte + 7}]
    set name "u_stream.out_data_q\\\[$bit\\\]\$_DFFE_PP_"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no flop $name in the layout"
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        fail "$name has no connected D pin"
    }
    lappend flops [dict create byte $byte name $name inst $inst d $d pin [centre [$d getBBox]]]
}
set flop_box [list 1e9 1e9 -1e9 -1e9]
foreach flop $flops {
    set box [[dict get $flop inst] getBBox]
    lassign $flop_box x0 y0 x1 y1
    set flop_box [list [expr {min($x0, [um [$box xMin]])}] [expr {min($y0, [um [$box yMin]])}] \
        [expr {max($x1, [um [$box xMax]])}] [expr {max($y1, [um [$box yMax]])}]]
}
puts "zero_point_base: 15 flops u_stream.out_data_q\[8k+7\] in the box [place $flop_box] um"

if {$figures eq "layout"} {
    # Write the flops and the drivers of their D pins
    set table [open $out_dir/flops.tsv w]
    puts $table "# Flops of bit 7 of bytes 1 to 15 in $::env(DEF_FILE) (scripts/zero_point_base.tcl)"
    puts $table "# place: lower left corner in um; pin: centre of the D pin's shapes"
    puts $table [join {byte flop master x y orient pin_x pin_y net driver driver_master driver_x driver_y \
        net_loads} \t]
    foreach flop $flops {
        dict with flop {
            set location [$inst getLocation]
            set net [$d getNet]
            set source [driver $net]
            if {$source eq ""} {
                fail "the D net [$net getName] of $name has no driver"
            }
            set source_inst [$source getInst]
            set source_place [lmap value [$source_inst getLocation] { um $value }]
            puts $table [join [list $byte $name [[$inst getMaster] getName] \
                {*}[lmap value $location { format %.3f [um $value] }] [$inst getOrient] \
                {*}[lmap value $pin { format %.3f $value }] [$net getName] [$source_inst getName] \
                [[$source_inst getMaster] getName] {*}[lmap value $source_place { format %.3f $value }] \
                [llength [loads $net]]] \t]
            puts [format "    byte %2d %-36s at %s, D %s, net %s from %s (%s)" $byte $name \
                [place [lmap value $location { um $value }]] [place $pin] [$net getName] [$source_inst getName] \
                [[$source_inst getMaster] getName]]
        }
    }
    close $table

    # Find the FORMAT register
    set found {}
    foreach inst [$block getInsts] {
        if {[string match {u_cdc.cfg_format*} [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] instances named u_cdc.cfg_format*, not one"
    }
    set format [lindex $found 0]
    if {![string match SDFH* [[$format getMaster] getName]]} {
        fail "[$format getName] is a [[$format getMaster] getName], not an SDFH flop"
    }
    set qn [$format findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
        fail "[$format getName] has no connected QN"
    }
    set format_place [lmap value [$format getLocation] { um $value }]
    puts "zero_point_base: FORMAT register [$format getName] ([[$format getMaster] getName]) at\
        [place $format_place] um, QN on [[$qn getNet] getName]"

    # Follow FORMAT through buffers and inverters
    # QN carries ~FORMAT, so the register's own net has polarity 0.
    set table [open $out_dir/format_nets.tsv w]
    puts $table "# Nets that carry FORMAT (polarity 1) or its complement (0) in $::env(DEF_FILE)\
        (scripts/zero_point_base.tcl)"
    puts $table "# load box in um; distances are Manhattan, from the nearest pin of the net (driver or load)\
        to the nearest D pin of the 15 flops, and to the flops' box"
    puts $table [join {net polarity level driver driver_master driver_x driver_y loads scan_loads \
        load_x0 load_y0 load_x1 load_y1 to_d_pin nearest_pin nearest_flop to_flop_box loads_at} \t]
    set queue [list [list [$qn getNet] 0 0]]
    set seen {}
    set format_pins {}
    set nearest_format {1e9 {} {}}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net polarity level
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        set source [driver $net]
        set source_inst [$source getInst]
        set net_pins [list $source]
        set box {}
        set names {}
        set scan 0
        foreach iterm [loads $net] {
            lappend net_pins $iterm
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin_box [$iterm getBBox]
            set xy [centre $pin_box]
            if {$box eq ""} {
                set box [list {*}$xy {*}$xy]
            }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $xy 0])}] [expr {min($y0, [lindex $xy 1])}] \
                [expr {max($x1, [lindex $xy 0])}] [expr {max($y1, [lindex $xy 1])}]]
            lappend names "[pin_name $iterm] $master [place $xy]"
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                incr scan
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $polarity [expr {$level + 1}]]
            } elseif {[regexp {^INV} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $polarity}] [expr {$level + 1}]]
            }
        }
        set best {1e9 {} {}}
        foreach iterm $net_pins {
            set xy [centre [$iterm getBBox]]
            lappend format_pins [list [pin_name $iterm] $xy]
            foreach flop $flops {
                set length [manhattan $xy [dict get $flop pin]]
                if {$length < [lindex $best 0]} {
                    set best [list $length [pin_name $iterm] [dict get $flop name]]
                }
            }
        }
        if {[lindex $best 0] < [lindex $nearest_format 0]} {
            set nearest_format [list {*}$best [$net getName] $polarity]
        }
        if {$box eq ""} {
            fail "FORMAT net [$net getName] has no load"
        }
        set to_flop_box [gap $box $flop_box]
        set source_place [lmap value [$source_inst getLocation] { um $value }]
        puts $table [join [list [$net getName] $polarity $level [pin_name $source] [[$source_inst getMaster] getName] \
            {*}[lmap value $source_place { format %.3f $value }] [llength $names] $scan \
            {*}[lmap value $box { format %.3f $value }] [format %.1f [lindex $best 0]] [lindex $best 1] \
            [lindex $best 2] [format %.1f $to_flop_box] [join $names "; "]] \t]
        puts [format "    %s %-12s level %d, %2d loads in %s, %.1f um from the nearest D pin" \
            [expr {$polarity ? " FORMAT" : "~FORMAT"}] [$net getName] $level [llength $names] [place $box] \
            [lindex $best 0]]
    }
    close $table
    if {[llength $seen] < 2} {
        fail "FORMAT reaches only [llength $seen] net"
    }
    lassign $nearest_format length from to net polarity
    puts [format "zero_point_base: %d FORMAT nets; nearest to the flops is %s (%s) at %s, %.1f um from %s" \
        [llength $seen] $net [expr {$polarity ? "FORMAT" : "~FORMAT"}] $from $length $to]

    # Read the spare list
    set stream [open $::env(SPARE_FILE)]
    set spares {}
    while {[gets $stream line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#" || [string match group\t* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            fail "unparsed line in $::env(SPARE_FILE): $line"
        }
        lassign $fields group where instance master
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            fail "spare $instance is not in the layout"
        }
        if {[string match TIE* $master]} continue
        lappend spares [list $group $instance [[$inst getMaster] getName] [centre [$inst getBBox]]]
    }
    close $stream
    if {[llength $spares] == 0} {
        fail "no spare gate in $::env(SPARE_FILE)"
    }
    set group_cells [dict create]
    foreach spare $spares {
        dict lappend group_cells [lindex $spare 0] $spare
    }
    set group_centre [dict create]
    dict for {group cells} $group_cells {
        set xs [lmap cell $cells { lindex $cell 3 0 }]
        set ys [lmap cell $cells { lindex $cell 3 1 }]
        dict set group_centre $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    puts "zero_point_base: [llength $spares] spare gates in [dict size $group_cells] groups (tie cells left out)"

    # Find the groups with a gate within the radius of a D pin
    set near_groups {}
    foreach flop $flops {
        foreach spare $spares {
            lassign $spare group instance master xy
            if {[distance $xy [dict get $flop pin]] <= $radius && $group ni $near_groups} {
                lappend near_groups $group
            }
        }
    }
    set near_groups [lsort -integer $near_groups]
    if {[llength $near_groups] == 0} {
        fail "no spare gate within $radius um of the 15 D pins"
    }
    puts "zero_point_base: groups with a gate within $radius um of a D pin: [join $near_groups {, }]"

    # Count the gates of each group within the radius of each D pin
    # Groups 7, 8, 16, 17, 26 and 27 flank the output buffer and are listed even when
    # out of reach.
    set named {7 8 16 17 26 27}
    foreach group $named {
        if {![dict exists $group_cells $group]} {
            fail "no group $group in $::env(SPARE_FILE)"
        }
    }
    set listed [lsort -integer -unique [concat $near_groups $named]]
    set table [open $out_dir/spares.tsv w]
    puts $table "# Spare gates (no tie cells) within $radius um of each D pin, for groups [join $listed ", "]\
        (scripts/zero_point_base.tcl)"
    puts $table "# distances between centres, straight, as in the spare list; the group's centre is the mean of\
        its gates' centres"
    puts $table [join {byte flop group gates masters centre_x centre_y distance manhattan} \t]
    foreach flop $flops {
        set pin [dict get $flop pin]
        set line {}
        foreach group $listed {
            set masters {}
            foreach cell [dict get $group_cells $group] {
                lassign $cell - instance master xy
                if {[distance $xy $pin] <= $radius} {
                    lappend masters [regsub {_ASAP7.*} $master {}]
                }
            }
            set middle [dict get $group_centre $group]
            puts $table [join [list [dict get $flop byte] [dict get $flop name] $group [llength $masters] \
                [join [lsort $masters] ,] {*}[lmap value $middle { format %.2f $value }] \
                [format %.1f [distance $middle $pin]] [format %.1f [manhattan $middle $pin]]] \t]
            lappend line [format "g%d %.1f (%d)" $group [distance $middle $pin] [llength $masters]]
        }
        puts [format "    byte %2d: %s" [dict get $flop byte] [join $line ", "]]
    }
    close $table

    # Count the spare gates by master
    set sets [list near $near_groups named $named east {8 17 27} west {7 16 26}]
    set table [open $out_dir/spare_masters.tsv w]
    puts $table "# Spare gates by master in sets of groups, against 15 selects (scripts/zero_point_base.tcl)"
    puts $table "# near: [join $near_groups ,]; named: 7,8,16,17,26,27; east: 8,17,27; west: 7,16,26"
    puts $table [join {master near named east west} \t]
    set masters [lsort -unique [lmap spare $spares { regsub {_ASAP7.*} [lindex $spare 2] {} }]]
    foreach master $masters {
        set row [list $master]
        foreach {label groups} $sets {
            set count 0
            foreach group $groups {
                foreach cell [dict get $group_cells $group] {
                    if {[regsub {_ASAP7.*} [lindex $cell 2] {}] eq $master} {
                        incr count
                    }
                }
            }
            lappend row $count
        }
        puts $table [join $row \t]
        puts [format "    %-8s near %3d, named %2d, east %2d, west %2d" {*}$row]
    }
    close $table

    # Write the place of each group in reach
    set table [open $out_dir/groups.tsv w]
    puts $table "# Spare groups [join $listed ", "] (scripts/zero_point_base.tcl)"
    puts $table [join {group centre_x centre_y gates to_flop_box} \t]
    foreach group $listed {
        set middle [dict get $group_centre $group]
        puts $table [join [list $group {*}[lmap value $middle { format %.2f $value }] \
            [llength [dict get $group_cells $group]] [format %.1f [gap $middle $flop_box]]] \t]
    }
    close $table

    # Find the macros next to the flops, with their obstructions
    set table [open $out_dir/macros.tsv w]
    puts $table "# Macros within $radius um of the flops' box, nearest first, with their obstructions in um\
        (scripts/zero_point_base.tcl)"
    puts $table [join {macro master orient x0 y0 x1 y1 to_flop_box layer obs_x0 obs_y0 obs_x1 obs_y1} \t]
    set ranked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        lappend ranked [list [gap $corners $flop_box] $inst $corners]
    }
    set ranked [lsort -real -index 0 $ranked]
    set buffer ""
    foreach item $ranked {
        lassign $item clearance inst corners
        if {$clearance > $radius} break
        if {$buffer eq ""} {
            set buffer $corners
            set buffer_name [$inst getName]
        }
        set master [$inst getMaster]
        set orient [$inst getOrient]
        set width [um [$master getWidth]]
        set height [um [$master getHeight]]
        lassign $corners x0 y0
        set layers {}
        foreach obs [$master getObstructions] {
            set layer [[$obs getTechLayer] getName]
            set a [um [$obs xMin]]
            set b [um [$obs yMin]]
            set c [um [$obs xMax]]
            set e [um [$obs yMax]]
            switch $orient {
                R0 { set obs_box [list $a $b $c $e] }
                MY { set obs_box [list [expr {$width - $c}] $b [expr {$width - $a}] $e] }
                MX { set obs_box [list $a [expr {$height - $e}] $c [expr {$height - $b}]] }
                R180 { set obs_box [list [expr {$width - $c}] [expr {$height - $e}] [expr {$width - $a}] \
                    [expr {$height - $b}]] }
                default { fail "[$inst getName] is placed $orient" }
            }
            set obs_box [list [expr {$x0 + [lindex $obs_box 0]}] [expr {$y0 + [lindex $obs_box 1]}] \
                [expr {$x0 + [lindex $obs_box 2]}] [expr {$y0 + [lindex $obs_box 3]}]]
            puts $table [join [list [$inst getName] [$master getName] $orient \
                {*}[lmap value $corners { format %.3f $value }] [format %.1f $clearance] $layer \
                {*}[lmap value $obs_box { format %.3f $value }]] \t]
            lappend layers $layer
        }
        puts [format "    %-20s %-16s %s %s um, %.1f um from the flops' box, obstructs %s" [$inst getName] \
            [$master getName] $orient [place $corners] $clearance [join [lsort -unique $layers] ,]]
    }
    close $table
    if {$buffer eq ""} {
        fail "no macro within $radius um of the flops"
    }

    # Write the windows of the routing figures
    # The crossing runs from the centres of groups 7, 16 and 26, west of the buffer, to the
    # flops' far edge; the FORMAT path from the nearest FORMAT pin to the flops' box.
    lassign $flop_box x0 y0 x1 y1
    set die [$block getDieArea]
    set grown [list [expr {max($x0 - $margin, 0.0)}] [expr {max($y0 - $margin, 0.0)}] \
        [expr {min($x1 + $margin, [um [$die xMax]])}] [expr {min($y1 + $margin, [um [$die yMax]])}]]
    set west [lmap group {7 16 26} { dict get $group_centre $group }]
    set crossing [list [tcl::mathfunc::min {*}[lmap xy $west { lindex $xy 0 }]] \
        [expr {min($y0, [tcl::mathfunc::min {*}[lmap xy $west { lindex $xy 1 }]])}] $x1 \
        [expr {max($y1, [tcl::mathfunc::max {*}[lmap xy $west { lindex $xy 1 }]])}]]
    set table [open $out_dir/windows.tsv w]
    puts $table "# Windows of the routing figures in um (scripts/zero_point_base.tcl)"
    puts $table [join {window x0 y0 x1 y1 note} \t]
    set ranked [lmap item $format_pins { list [gap [lindex $item 1] $flop_box] {*}$item }]
    lassign [lindex [lsort -real -index 0 $ranked] 0] -> pin_name pin_xy
    set format_path [list [expr {min([lindex $pin_xy 0], $x0)}] [expr {min([lindex $pin_xy 1], $y0)}] \
        [expr {max([lindex $pin_xy 0], $x1)}] [expr {max([lindex $pin_xy 1], $y1)}]]
    set band [list [lindex $buffer 0] [lindex $crossing 1] [lindex $buffer 2] [lindex $crossing 3]]
    foreach {window box note} [list flops $grown "the 15 flops' box grown by $margin um" \
        crossing $crossing "groups 7, 16 and 26 to the flops, across $buffer_name" \
        buffer $buffer "over $buffer_name" \
        band $band "over $buffer_name, between the crossing's edges" \
        format $format_path "the FORMAT pin nearest the flops' box ($pin_name) to the box"] {
        puts $table [join [list $window {*}[lmap value $box { format %.3f $value }] $note] \t]
        puts "zero_point_base: window $window [place $box] um, $note"
    }
    close $table
    puts "zero_point_base: layout figures written to $out_dir"
    exit 0
}

# Read the parasitics and the constraints
# The SPEF is read again after the SDC, as in scripts/period_paths.tcl: the port delays
# count from the mean clock arrival, which the SDC takes from the timer as it reads.
puts "zero_point_base: $check at $corner, $::env(CORE_PERIOD_PS) ps, SPEF $::env(SPEF_FILE)"
set ::clock_tree_built 1
set spef [list read_spef $::env(SPEF_FILE)]
foreach command [list $spef [list read_sdc $::env(SDC_FILE)] $spef] {
    if {[catch $command message]} {
        fail "[lindex $command 0]: $message"
    }
}

# Check that every net with a load has parasitics
# A driver whose net has no load is left out of the extraction, so only loaded nets count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    fail "no count in report_parasitic_annotation"
}
set unannotated 0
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
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
    }
}
puts "zero_point_base: $drivers drivers without parasitics, $unannotated of them with a load"
if {$unannotated} {
    fail "$unannotated loaded nets have no parasitics in [file tail $::env(SPEF_FILE)]"
}

# Find a pin in the timer by its instance in the layout
proc sta_pin {inst pin} {
    set name "[string map {\\ {}} [$inst getName]]/$pin"
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} {
        fail "the timer has no pin $name"
    }
    return $found
}

# Read the figures of one reported path
proc path_figures {args} {
    with_output_to_variable text [list report_checks {*}$args -format json]
    if {[catch {json::json2dict $text} report] || ![dict exists $report checks]} {
        fail "unreadable JSON from report_checks $args"
    }
    set checks [dict get $report checks]
    if {[llength $checks] == 0} {
        return ""
    }
    set path [lindex $checks 0]
    set source [dict get $path source_path]
    set first [dict get [lindex $source 0] instance]
    set last [dict get [lindex $source end] instance]
    set cells {}
    foreach point $source {
        set instance [dict get $point instance]
        if {$instance ne "" && $instance ni [list $first $last] && $instance ni $cells} {
            lappend cells $instance
        }
    }
    set ps 1e12
    dict create start [dict get $path startpoint] end [dict get $path endpoint] \
        slack [expr {[dict get $path slack] * $ps}] arrival [expr {[dict get $path data_arrival_time] * $ps}] \
        required [expr {[dict get $path required_time] * $ps}] levels [llength $cells] \
        output [dict get [lindex $source 0] pin] output_arrival [expr {[dict get [lindex $source 0] arrival] * $ps}]
}

# Time the design
set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
puts [format "zero_point_base: design %s WNS %.1f ps" $check $wns]

# Time the 15 D pins
set label "$check at $corner, func, $::env(CORE_PERIOD_PS) ps"
set table [open $out_dir/d_pins.tsv w]
puts $table "# Worst $check path into the D pin of each flop, $label (scripts/zero_point_base.tcl)"
puts $table "# times in ps; levels: cells between the start and the flop"
puts $table [join {byte flop slack arrival required levels start} \t]
set worst ""
foreach flop $flops {
    set pin [sta_pin [dict get $flop inst] D]
    set path [path_figures -to $pin -path_delay $side -group_path_count 1]
    if {$path eq ""} {
        fail "no timed path to [get_full_name $pin]"
    }
    dict with path {
        puts $table [join [list [dict get $flop byte] [get_full_name [get_cells -of_objects $pin]] \
            [format %.1f $slack] [format %.1f $arrival] [format %.1f $required] $levels $start] \t]
        puts [format "    byte %2d %8.1f ps, arrival %6.1f, required %6.1f, %2d levels from %s" [dict get $flop byte] \
            $slack $arrival $required $levels $start]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
}
close $table
puts [format "zero_point_base: worst %s slack into the 15 D pins %.1f ps" $check $worst]

# Time the FORMAT register to its loads
set format [get_cells -quiet {u_cdc.cfg_format*}]
if {[llength $format] != 1} {
    fail "[llength $format] cells u_cdc.cfg_format* in the timer, not one"
}
set clock_pin [get_pins -of_objects $format -filter "lib_pin_name == CLK"]
set ends [dict create]
foreach path [find_timing_paths -from $clock_pin -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    dict set ends [get_full_name $end] $end
}
if {[dict size $ends] == 0} {
    fail "no timed path from [get_full_name $clock_pin]"
}
set table [open $out_dir/format_loads.tsv w]
puts $table "# Worst $check path from [get_full_name $format] to each endpoint, $label (scripts/zero_point_base.tcl)"
puts $table [join {endpoint slack arrival required levels} \t]
set rows {}
dict for {name end} $ends {
    set path [path_figures -from $clock_pin -to $end -path_delay $side -group_path_count 1]
    if {$path eq ""} {
        fail "no report of the path from [get_full_name $clock_pin] to $name"
    }
    lappend rows [list [dict get $path slack] $name $path]
}
set first ""
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack name path
    if {$first eq ""} {
        set first $path
    }
    dict with path {
        puts $table [join [list $name [format %.1f $slack] [format %.1f $arrival] [format %.1f $required] $levels] \t]
    }
}
close $table
dict with first {
    puts [format "zero_point_base: %s reaches %d endpoints; worst %s slack %.1f ps to %s; %s arrives at %.1f ps" \
        [get_full_name $format] [dict size $ends] $check $slack $end $output $output_arrival]
}
set table [open $out_dir/format_output.tsv w]
puts $table "# Arrival at the FORMAT register's output, $label (scripts/zero_point_base.tcl)"
puts $table [join {pin arrival} \t]
puts $table [join [list [dict get $first output] [format %.1f [dict get $first output_arrival]]] \t]
close $table
puts "zero_point_base: timing figures written to $out_dir"
