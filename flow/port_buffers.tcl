# Buffers on the test ports

# Give the test controls and the scan ports their buffers by their pins
# buffer_ports leaves out inputs under case analysis, and it runs before the chains are
# stitched, when the scan ports meet no logic yet. Repair builds the trees behind
# scan_en and scan_mode.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ports {scan_en scan_mode}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match {scan_in\[*} $name] || [string match {scan_out\[*} $name]} {
        lappend ports $name
    }
}
foreach port $ports {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu) + 1.0}]]
    set name [string map {[ _ ] ""} $port]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
}
puts "Scan ports: [llength $ports] test ports buffered"

# Connect the supplies of the new buffers
global_connect
