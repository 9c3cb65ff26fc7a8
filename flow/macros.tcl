# SRAM placement

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set site_width 0.054
set row_height 0.270

proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value step} {
    expr {$step * round($value / $step)}
}

proc snap_up {value step} {
    expr {$step * ceil($value / $step - 1e-6)}
}

# Find the SRAMs by master
set banks [macros_of fakeram_256x64]
set output_buffer [lindex [macros_of fakeram_256x128] 0]
set box_store [lindex [macros_of fakeram7_64x256] 0]
if {[llength $banks] != 8 || $output_buffer eq "" || $box_store eq ""} {
    utl::error FLW 900 "Expected 8 banks, an output buffer and a box store, found [llength $banks] banks"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of $output_buffer] buffer_width buffer_height
lassign [size_of $box_store] store_width store_height

# Leave a band under the north edge for the AXI flops and the fill unit's row buffer
set north_band 13.50
set bank_bottom [snap [expr {$core_top - $north_band - $bank_height}] $row_height]

# Share the width left by the bank row and the output buffer
# Pairs face a shared pin channel, so the row reads MY bank, channel, R0 bank. The
# channel is 12 um where the outline allows, and never under 9.
set buffer_gap 2.16
set least_column 5.40
set channel [expr {min(12.0, ($core_width - 8 * $bank_width - $buffer_gap - $buffer_width - 2 * $least_column) / 4)}]
set channel [expr {$site_width * floor($channel / $site_width)}]
if {$channel < 9.0} {
    utl::error FLW 901 [format "Core width %.2f um leaves pin channels of %.2f um in the bank row" $core_width $channel]
}
set pair_width [expr {2 * $bank_width + $channel}]
set row_width [expr {4 * $pair_width}]
set spare [expr {$core_width - $row_width - $buffer_gap - $buffer_width}]
set west_column [snap [expr {$spare / 2}] $site_width]
set east_column [expr {$spare - $west_column}]
puts [format "Bank row: channels %.2f um, west column %.2f um, east column %.2f um" $channel $west_column $east_column]

# Place the bank row
# place_macro puts the pins on tracks, so each bank starts from where the last one ended.
# The backs of neighbouring pairs stay apart by M4's wide-metal spacing, because their
# M4 blockages and supply pins run to the edge. Snapping to the site grid alone would
# leave them 20 nm apart.
set back_gap 0.072
set x [expr {$core_left + $west_column}]
foreach pair {0 1 2 3} {
    set left [lindex $banks [expr {2 * $pair}]]
    set right [lindex $banks [expr {2 * $pair + 1}]]
    place_macro -macro_name [$left getName] -location [list [snap_up $x $site_width] $bank_bottom] -orientation MY
    set x [expr {[[$left getBBox] xMax] / double($dbu) + $channel}]
    place_macro -macro_name [$right getName] -location [list [snap_up $x $site_width] $bank_bottom] -orientation R0
    set x [expr {[[$right getBBox] xMax] / double($dbu) + $back_gap}]
}

# Place the output buffer at the east edge, its pins facing west
set buffer_x [snap [expr {$core_right - $east_column - $buffer_width}] $site_width]
place_macro -macro_name [$output_buffer getName] -location [list $buffer_x $core_bottom] -orientation R0

# Place the box store on the south edge, its pins facing west to the APB side
set store_x [snap [expr {$core_left + 0.25 * $core_width}] $site_width]
place_macro -macro_name [$box_store getName] -location [list $store_x $core_bottom] -orientation R0

# Fix the SRAMs
foreach inst [concat $banks [list $output_buffer $box_store]] {
    $inst setPlacementStatus FIRM
}

