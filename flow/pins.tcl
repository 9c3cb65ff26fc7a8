# Pin sides by interface

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find the SRAMs that bound the pin stretches
set bank_bottom $die_height
set bank_left $die_width
set bank_right 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            set bank_bottom [expr {min($bank_bottom, [$box yMin] / double($dbu))}]
            set bank_left [expr {min($bank_left, [$box xMin] / double($dbu))}]
            set bank_right [expr {max($bank_right, [$box xMax] / double($dbu))}]
        }
        fakeram_256x128 {
            set buffer_top [expr {[$box yMax] / double($dbu)}]
        }
        fakeram7_64x256 {
            set store_left [expr {[$box xMin] / double($dbu)}]
            set store_right [expr {[$box xMax] / double($dbu)}]
        }
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

proc stretch {edge from to} {
    format "%s:%.2f-%.2f" $edge $from $to
}

# AXI4 read master on the north edge, over the bank row
set_io_pin_constraint -pin_names [port_names {m_axi_*}] -region [stretch top $bank_left $bank_right]

# Pass-through in on the west edge, beside the bank row
# Its wires then cross on M6 over the banks, clear of the crossbar's band below them.
set_io_pin_constraint -pin_names [port_names {pt_in_*}] \
    -region [stretch left [expr {$bank_bottom + 2.0}] [expr {$die_height - 2.0}]]

# Pass-through out on the east edge, beside the bank row
set_io_pin_constraint -pin_names [port_names {pt_out_*}] \
    -region [stretch right [expr {$bank_bottom + 2.0}] [expr {$die_height - 2.0}]]

# AXI4-Stream on the east edge, beside the output buffer
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region [stretch right 2.0 $buffer_top]

# APB and interrupt on the south edge, west of the box store
set_io_pin_constraint -pin_names [port_names {apb_* irq}] -region [stretch bottom 2.0 [expr {$store_left - 1.0}]]

# Clocks, resets and scan on the south edge, east of the box store
set_io_pin_constraint -pin_names [port_names {core_clk pclk core_rst_n presetn scan_*}] \
    -region [stretch bottom [expr {$store_right + 1.0}] [expr {$store_right + 30.0}]]

# Hold every signal pin at release 1.0's shape
# The SoC's floorplan has the block's pins where release 1.0 put them, and the placer
# would move them with the netlist. Pins that are fixed stay where they are.
proc frozen_pin {name layer x1 y1 x2 y2} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        utl::error FLW 931 "No port $name for its frozen pin"
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus "FIRM"
}
source [file join [file dirname [info script]] pins_frozen.tcl]
puts "Pins: signal pins fixed at release 1.0's shapes"
