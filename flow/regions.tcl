# Pass-through placement regions

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the bank row
set bank_bottom [$core yMax]
set bank_left [$core xMax]
set bank_right [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
    set bank_left [expr {min($bank_left, [$box xMin])}]
    set bank_right [expr {max($bank_right, [$box xMax])}]
}

# Give each stage the column beside the bank row, reaching 20 um below it
# The input side needs room for the port buffers and hold buffers of 289 bits.
set gap [expr {2 * $dbu}]
set below [expr {$bank_bottom - 20 * $dbu}]
set west_box [list [$core xMin] $below [expr {$bank_left - $gap}] [$core yMax]]
set east_box [list [expr {$bank_right + $gap}] $below [$core xMax] [$core yMax]]

# Hold each stage of u_pt by its own pins
foreach {stage box} [list stage1 $west_box stage2 $east_box] {
    set region [odb::dbRegion_create $block pt_$stage]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region pt_$stage]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "u_pt.${stage}_*" [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 902 "No u_pt.${stage}_* registers found for region pt_$stage"
    }
    puts [format "Region pt_%s: %d cells in %.2f %.2f %.2f %.2f um" $stage $count \
        {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
