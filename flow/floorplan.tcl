# Outline from the netlist

# Keep the platform's barred cells out of the floorplan's repair too
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Sum the cell and macro area; the flops are scan flops already
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core at the starting utilization, long side east-west
set utilization $::env(FLOOR_UTILIZATION)
set aspect $::env(FLOOR_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_area / $core_width / $row_height / 2)}]

# Hold the outline fixed at RTL freeze
# The settings give the core that the frozen netlist gave; a netlist that would size it
# differently is reported, and the frozen outline is kept.
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
    lassign $::env(FROZEN_CORE) frozen_width frozen_height
    if {abs($frozen_width - $core_width) > 0.001 || abs($frozen_height - $core_height) > 0.001} {
        puts [format "Floorplan: this netlist would give %.3f x %.3f um; the frozen outline is kept" \
            $core_width $core_height]
    }
    set core_width $frozen_width
    set core_height $frozen_height
}

# Leave a margin for the pins
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%, aspect %.2f)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] \
    [expr {$core_width / $core_height}]]
