// Four-state run after reset, with every register probed

`timescale 1ns/1ps

module four_state_netlist_tb #(
  parameter int RESET_CYCLES = 24,
  parameter int RUN_CYCLES = 40
);

  // Clocks, resets and scan
  logic          core_clk = 1'b0;
  logic          pclk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  // Both readies stay low, so that no handshake can clear an unknown valid
  logic          m_axi_arvalid;
  logic          m_axi_arready = 1'b0;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_rvalid = 1'b0;
  logic          m_axi_rready;
  logic [127:0]  m_axi_rdata = '0;
  logic [1:0]    m_axi_rresp = '0;
  logic          m_axi_rlast = 1'b0;

  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b0;
  logic [127:0]  m_axis_tdata;
  logic [15:0]   m_axis_tkeep;
  logic          m_axis_tlast;
  logic [15:0]   m_axis_tuser;

  // Pass-through
  logic          pt_in_valid = 1'b0;
  logic [255:0]  pt_in_data = '0;
  logic [31:0]   pt_in_ctrl = '0;
  logic          pt_out_valid;
  logic [255:0]  pt_out_data;
  logic [31:0]   pt_out_ctrl;

  // APB slave and interrupt
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;

  ulverston_crf dut (.*);

  // Register and gate probes, written for each run by the check
  four_state_probes probes ();

  // Run both clocks, pclk offset so that its edges never meet core_clk's
  always #0.5 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #2.5 pclk = !pclk;
  end

  // Print the outputs, the registers, the gated clocks and the gate enables a quarter
  // period after every core_clk rise, while each gated clock shows the enable that its
  // gate latched and each enable is the one for the next edge
  int cycle = 0;
  string phase = "reset";

  always @(posedge core_clk) begin
    #0.25;
    $display("SAMPLE %s %0d m_axi_arvalid=%b m_axi_rready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tkeep=%b m_axis_tuser=%b apb_pready=%b apb_pslverr=%b irq=%b scan_out=%b m_axi_araddr=%b m_axi_arlen=%b m_axi_arsize=%b m_axi_arburst=%b m_axis_tdata=%b apb_prdata=%b pt_out_valid=%b pt_out_ctrl=%b pt_out_data=%b",
             phase, cycle,
             m_axi_arvalid, m_axi_rready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep,
             m_axis_tuser, apb_pready, apb_pslverr, irq, scan_out,
             m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axis_tdata,
             apb_prdata, pt_out_valid, pt_out_ctrl, pt_out_data);
    $display("FLOPS %s %0d %b", phase, cycle, probes.flops);
    $display("GATES %s %0d %b", phase, cycle, probes.gates);
    $display("ENABLES %s %0d %b", phase, cycle, probes.enables);
    cycle++;
  end

  initial begin
    $display("RUN both resets held for %0d core cycles from the start", RESET_CYCLES);

    // Release the core reset, then the APB reset at the next pclk edge
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    $display("RUN resets released at %0.1f ns", $realtime);

    // Stay idle with no traffic, so that the clock gates close
    @(posedge core_clk);
    #0.1;
    phase = "run";
    repeat (RUN_CYCLES) @(posedge core_clk);
    #0.7;
    $display("RUN done after %0d core cycles", RUN_CYCLES);
    $finish;
  end

endmodule
