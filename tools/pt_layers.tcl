# Pass-through wires on M4 to M6 (laypnr)

# Keep every net from a u_pt stage 1 register to stage 2 on M4 to M6. Over the bank
# row the SRAMs block M4, so the wires cross on M6, above the crossbar's wiring; beside
# it M4 takes part of the load. set_net_routing is laypnr's own command.
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
    if {![string match "u_pt.stage1_*" [$inst getName]]} continue
    set net [[$inst findITerm QN] getNet]
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$cell getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
    }
}
set_net_routing -layers M4-M6 [dict keys $nets]
puts "Pass-through: [dict size $nets] nets kept to M4 to M6"
