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

# Size each clock gate that synthesis inserted by the registers it drives
# Synthesis gives every gate ICGx1. A gate with 16 registers then took 100 ps and
# clocked them 35 ps after their neighbours. The lane gates drive trees of their own
# and are left to the tree.
set gate_sizes {{4 ICGx2_ASAP7_75t_R} {8 ICGx3_ASAP7_75t_R} {14 ICGx4_ASAP7_75t_R} {1000000 ICGx5_ASAP7_75t_R}}
set resized {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_gate* [$inst getName]]} continue
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    foreach size $gate_sizes {
        lassign $size most master
        if {$loads <= $most} break
    }
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict incr resized $master
    }
}
puts "Clock tree: clock gates sized by load: $resized"

# Keep the tree builder from shrinking the gates below x3
# It otherwise gave a fifth of them x1, which took 68 ps where x3 to x5 take 43 to 46.
set_dont_use {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R}

# Hold the clock pins to sign-off's slew limit
# The limit is 60 ps at the typical corner. The tree is built at the slow corner, so
# the same number there leaves a margin.
set_max_transition 60 -clock_path [all_clocks]
