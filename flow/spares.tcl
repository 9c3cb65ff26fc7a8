# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 0.270

# Cells of each group, by kind
# The kit has no MUX2, so AO22 stands in for it. NAND, AOI and OAI inputs are tied
# high, all others low.
set row_group {
    inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
    nor NOR2x1_ASAP7_75t_R aoi AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R ao AO22x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
}
set channel_group {
    buf0 BUFx2_ASAP7_75t_R buf1 BUFx2_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
    nand NAND2x1_ASAP7_75t_R
}
set tied_high {nand* aoi* oai*}

# Find the SRAMs, their keep-outs and the pin channels
# The keep-out is the taps' halo with 1 um to spare. The lattice also keeps 2 um
# clear of each channel and its mouth, the 10 um under it where the wires of the
# SRAM pins fan out, because the channels get groups of their own.
set halo_x [expr {1.08 + 1.0}]
set halo_y [expr {0.54 + 1.0}]
set mouth_depth 10.0
set blocked {}
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [list $x0 $y0 $x1 $y1]
    }
}
set banks [lsort -real -index 0 $banks]
if {[llength $banks] != 8} {
    utl::error FLW 940 "Expected 8 banks for the pin channels, found [llength $banks]"
}
set channels {}
foreach {left right} $banks {
    set x0 [lindex $left 2]
    set x1 [lindex $right 0]
    set y0 [lindex $left 1]
    set y1 [lindex $left 3]
    lappend channels [list $x0 $y0 $x1 $y1]
    lappend blocked [list [expr {$x0 - 2.0}] [expr {$y0 - $mouth_depth}] [expr {$x1 + 2.0}] $y1]
}

proc clear_of {x y half_width half_height boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
            return 0
        }
    }
    return 1
}

# Lay a lattice of at most 25 um pitch over the core
# A point under a keep-out or a mouth moves to the nearest clear spot within 6 um, or
# is dropped where there is none, since the points around it then cover that area.
set pitch 25.0
set columns [expr {int(ceil(($core_right - $core_left) / $pitch))}]
set lines [expr {int(ceil(($core_top - $core_bottom) / $pitch))}]
set step_x [expr {($core_right - $core_left) / $columns}]
set step_y [expr {($core_top - $core_bottom) / $lines}]
set half_width 2.0
set half_height 0.6
set places {}
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_left + ($column + 0.5) * $step_x}]
        set y [expr {$core_bottom + ($line + 0.5) * $step_y}]
        set found ""
        for {set reach 0.0} {$reach <= 6.0 && $found eq ""} {set reach [expr {$reach + 0.5}]} {
            foreach {dx dy} [list 0 -$reach 0 $reach -$reach 0 $reach 0 -$reach -$reach $reach -$reach -$reach $reach $reach $reach] {
                set cx [expr {$x + $dx}]
                set cy [expr {$y + $dy}]
                if {$cx - $half_width < $core_left || $cx + $half_width > $core_right} continue
                if {$cy - $half_height < $core_bottom || $cy + $half_height > $core_top} continue
                if {[clear_of $cx $cy $half_width $half_height $blocked]} {
                    set found [list $cx $cy]
                    break
                }
            }
        }
        if {$found eq ""} {
            incr dropped
        } else {
            lappend places [list rows {*}$found $row_group]
        }
    }
}

# Add two groups to each pin channel, at a third and two thirds of its height
set channel_index 0
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    foreach share {1 2} {
        lappend places [list "channel $channel_index" [expr {($x0 + $x1) / 2}] [expr {$y0 + $share * ($y1 - $y0) / 3}] \
            $channel_group]
    }
    incr channel_index
}

# Find the orientation of each row
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Find the placement regions
# Detailed placement moves every cell that is not a region's member out of it, so the
# groups that fall in a region join it.
set region_boxes {}
foreach region [$block getRegions] {
    set members [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $members]
    }
}

# Find the nets of the ungated clock and the scan enable
set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    utl::error FLW 941 "core_clk or scan_en has no net to hang the spare flops on"
}

# Create, tie and place each group
# Each group fills two rows from its place, tie cells first. Detailed placement
# legalizes the cells later.
set plan [open $::env(RESULTS_DIR)/spares.tsv w]
puts $plan "# Spare cells planned by the placement stage: group, where, planned centre (um), instance, master"
puts $plan "group\twhere\tx\ty\tinstance\tmaster"
set cell_count 0
set flop_count 0
set counts [dict create rows 0 channel 0]
set spare_area 0.0
set in_regions 0
set index 0
foreach place $places {
    lassign $place where x y cells
    set prefix "[string trimright $::env(SPARE_NAMES) *]$index"
    dict incr counts [lindex $where 0]
    set members {}
    foreach {kind master_name} [concat {tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R} $cells] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 942 "No cell $master_name in the libraries"
        }
        set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
        lappend members $kind $inst
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr cell_count
        puts $plan [format "%d\t%s\t%.3f\t%.3f\t%s\t%s" $index $where $x $y [$inst getName] $master_name]
    }
    set low [odb::dbNet_create $block "${prefix}_low"]
    set high [odb::dbNet_create $block "${prefix}_high"]
    [[dict get $members tielo] findITerm L] connect $low
    [[dict get $members tiehi] findITerm H] connect $high

    # Tie the inputs, and hang the flop on the clock and the scan enable
    dict for {kind inst} $members {
        if {$kind eq "flop"} {
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $enable_net
            incr flop_count
            continue
        }
        if {[string match tie* $kind]} {
            $inst setDoNotTouch 1
            continue
        }
        set tie $low
        foreach pattern $tied_high {
            if {[string match $pattern $kind]} { set tie $high }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie }
        }
        $inst setDoNotTouch 1
    }

    # Put the group in the region that holds its place
    foreach box $region_boxes {
        lassign $box x0 y0 x1 y1 members_of
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict for {kind inst} $members { $members_of addInst $inst }
            incr in_regions
        }
    }

    # Pack the group into two rows from its place
    set width 0.0
    dict for {kind inst} $members {
        set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set first_row [expr {int(round(($y - $core_bottom) / $row_height - 0.5))}]
    set start [expr {$x - $width / 4}]
    set along 0.0
    dict for {kind inst} $members {
        set row [expr {$along < $width / 2 ? $first_row : $first_row + 1}]
        set cell_x [expr {$along < $width / 2 ? $start + $along : $start + $along - $width / 2}]
        set cell_y [expr {int(round(($core_bottom + $row * $row_height) * $dbu))}]
        set orient [expr {[dict exists $row_orients $cell_y] ? [dict get $row_orients $cell_y] : "R0"}]
        $inst setOrient $orient
        $inst setLocation [expr {int(round($cell_x * $dbu))}] $cell_y
        $inst setPlacementStatus PLACED
        set along [expr {$along + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    incr index
}
close $plan

# Connect the supplies of the spares
global_connect

# Report the spares against the cells placed so far
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr placed }
}
puts [format "Spares: %d groups in the rows and %d in the pin channels, %d cells (%.1f%% of %d cells, %.0f um2),\
    %d flops on core_clk; %d groups in placement regions, %d lattice points dropped" [dict get $counts rows] \
    [dict get $counts channel] $cell_count [expr {100.0 * $cell_count / $placed}] $placed $spare_area $flop_count \
    $in_regions $dropped]
