# Clock tree preparation

set_dont_use $::env(DONT_USE_CELLS)

# Take the SRAMs' clock pins off the clock net
# The tree builder would put them on a tree of their own, clocked well before the
# flops at their pins; they join the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Clock tree: [llength $::sram_clocks] SRAM clock pins held back"

# Hold the clock pins to sign-off's slew limit
# The limit is 60 ps at the typical corner. The tree is built at the slow corner, so
# the same number there leaves a margin.
set_max_transition 60 -clock_path [all_clocks]
