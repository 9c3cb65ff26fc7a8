# Ulverston-CRF functional mode
# Times in ps, loads in fF.

# Core clock period
# One file serves both speed grades: each sign-off configuration's mode, the layout flow
# and the project's checks give the period in CORE_PERIOD_PS (937.5 for the 1066.7 MHz
# grade, 1000 for 1.0 GHz). Every bound below that is one core period is derived from it.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "func.sdc: CORE_PERIOD_PS (the core clock period in ps) is not set"
}
set core_period $::env(CORE_PERIOD_PS)

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pclk}]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, since their views are typical only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Hold the test controls off; scan is only shifted in the shift mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_load 5 [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_load 15 [get_ports {pt_out_*}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# AXI4 read master, north
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_input_delay {*}$core -max 420 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 420 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AXI4-Stream master, east
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$core -max 470 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 470 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Pass-through, west to east
set pt_inputs [get_ports {pt_in_*}]
set pt_outputs [get_ports {pt_out_*}]
set_input_delay {*}$core -max 510 $pt_inputs
set_input_delay {*}$core -min 0 $pt_inputs
set_output_delay {*}$core -max 510 $pt_outputs
set_output_delay {*}$core -min 0 $pt_outputs

# APB slave and interrupt, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, south
# Chain 7 shifts on pclk, the others on core_clk. In this mode scan_in reaches only the
# scan pins of the first flops and has no budget, so it is bounded to one core period
# like an asynchronous input; scan_out is held at 0 by scan_mode and needs no delay.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $core_period -from $scan_inputs
# The scan inputs are not sampled in this mode, so they have no hold check.
set_false_path -hold -from $scan_inputs

# Resets
# The resets are asynchronous. Each reaches only its two-flop synchronizer and the
# crossing logic, so bound it to one core period and leave hold unchecked.
set reset_ports [get_ports {core_rst_n presetn}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Reset release is synchronized in each domain, so the raw ports have no hold check.
set_false_path -hold -from $reset_ports
# presetn clears the APB outputs at once through its synchronizer's asynchronous
# clear, so bound that port-to-port path to one pclk period, output delay included.
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn] -to $apb_outputs

# Crossings between core_clk and pclk
# The clocks are asynchronous. Signals cross through two-flop synchronizers, and held
# data is stable while its handshake runs, so bound the wires to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks pclk]
# The bound above replaces setup between the clocks; hold has no meaning across them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# Bound the crossings from pclk to one core period as well.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks core_clk]
# The bound above replaces setup between the clocks; hold has no meaning across them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Grant loop
group_path -name grant_loop \
    -from [get_cells -hierarchical {u_lane*loop_mask_q*}] \
    -to [get_cells -hierarchical {u_lane*loop_*}]
