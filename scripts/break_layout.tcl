# Wrong copies of a placed database, one fault each

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Pull one supply pin off its net
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { set tap $inst; break }
}
set pin [$tap findITerm VDD]
$pin disconnect
write_db $::env(OUT_DIR)/supply_open.odb
$pin connect [$block findNet VDD]

# Put one bank on top of its neighbour
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend banks $inst }
}
lassign $banks first second
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM
write_db $::env(OUT_DIR)/sram_overlap.odb
puts "break_layout.tcl: wrote supply_open.odb and sram_overlap.odb"
