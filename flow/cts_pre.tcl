# Clock tree preparation

set_dont_use $::env(DONT_USE_CELLS)

# Take the SRAM clock gates off the clock net
# The tree builder would put them on a tree of their own, clocked well before the flops
# at their pins, and it sees no register behind them. Each gate's clock input joins the
# register tree once it is built; the macro stays on the gate's output.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
        utl::error FLW 931 "[$inst getName]/clk is not driven by a clock gate of its own"
    }
    set pin [$gate findITerm CLK]
    lappend ::sram_gates [list [$gate getName] [[$pin getNet] getName] [$inst getName]]
    $pin disconnect

    # Put the gate beside the macro's clock pin, outside the macro's edge
    # Placement puts it by its enable flop, up to 20 um from the pin and across the macro,
    # and that wire adds to the macro's clock at one corner more than at the other.
    lassign [[$inst findITerm clk] getAvgXY] found px py
    set bbox [$inst getBBox]
    if {$px - [$bbox xMin] < [$bbox xMax] - $px} {
        set gx [expr {[$bbox xMin] - [[$gate getMaster] getWidth] - $dbu}]
    } else {
        set gx [expr {[$bbox xMax] + $dbu}]
    }
    $gate setLocation $gx [expr {min(max($py, [$bbox yMin]), [$bbox yMax] - $dbu)}]
}
detailed_placement
puts "Clock tree: [llength $::sram_gates] SRAM clock gates held back"

# Size each clock gate that synthesis inserted by the registers it drives
# Synthesis gives every gate ICGx1. A gate with 16 registers then took 100 ps and
# clocked them 35 ps after their neighbours. The lane gates drive trees of their own
# and are left to the tree.
set gate_sizes {{4 ICGx2_ASAP7_75t_R} {8 ICGx3_ASAP7_75t_R} {14 ICGx4_ASAP7_75t_R} {1000000 ICGx5_ASAP7_75t_R}}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_gate* $name] || [string match *u_ram_gate* $name]} continue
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
