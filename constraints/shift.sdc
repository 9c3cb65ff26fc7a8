# Ulverston-CRF scan shift mode
# Times in ps, loads in fF.

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks {core_clk pclk}]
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

# Hold the test controls on for shifting
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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
# Chains 0 to 6 shift on core_clk and chain 7 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Resets
# The resets are asynchronous. With scan_mode at 1 they bypass their synchronizers
# and reach every register of their domain, so bound them to half the shift period.
set reset_ports [get_ports {core_rst_n presetn}]
set_max_delay -ignore_clock_latency 5000 -from $reset_ports
# Reset release is synchronized in each domain, so the raw ports have no hold check.
set_false_path -hold -from $reset_ports
# presetn clears the APB outputs at once, so bound that port-to-port path to the
# shift period, output delay included.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn] -to $apb_outputs

# Crossings between core_clk and pclk
# The clocks are asynchronous. Signals cross through two-flop synchronizers, and held
# data is stable while its handshake runs, so bound the wires to one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks pclk]
# The bound above replaces setup between the clocks; hold has no meaning across them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# Bound the crossings from pclk to one core period as well.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks core_clk]
# The bound above replaces setup between the clocks; hold has no meaning across them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Grant loop
group_path -name grant_loop \
    -from [get_cells -hierarchical {u_lane*loop_mask_q*}] \
    -to [get_cells -hierarchical {u_lane*loop_*}]
