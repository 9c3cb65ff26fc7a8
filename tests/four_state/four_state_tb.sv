// Four-state run after reset

`timescale 1ns/1ps

module four_state_tb #(
  parameter int LANES = 3,
  parameter int RESET_CYCLES = 24,
  parameter int RUN_CYCLES = 200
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

  ulverston_crf #(
    .LANES (LANES)
  ) dut (.*);

  // Run both clocks, pclk offset so that its edges never meet core_clk's
  always #0.5 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #2.5 pclk = !pclk;
  end

  // Watch the lane clock gate enables
  logic [LANES-1:0] gate_enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_gate
    assign gate_enable[lane] = dut.u_lane[lane].u_clock_gate.enable;
  end

  // Print every output once a core cycle, between the edges
  int cycle = 0;
  string phase = "reset";

  always @(negedge core_clk) begin
    $display("SAMPLE %s %0d m_axi_arvalid=%b m_axi_rready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tkeep=%b m_axis_tuser=%b apb_pready=%b apb_pslverr=%b irq=%b scan_out=%b m_axi_araddr=%h m_axi_arlen=%b m_axi_arsize=%b m_axi_arburst=%b m_axis_tdata=%h apb_prdata=%h pt_out_valid=%b pt_out_ctrl=%h pt_out_data=%h lane_gate_enable=%b",
             phase, cycle,
             m_axi_arvalid, m_axi_rready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep,
             m_axis_tuser, apb_pready, apb_pslverr, irq, scan_out,
             m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axis_tdata,
             apb_prdata, pt_out_valid, pt_out_ctrl, pt_out_data, gate_enable);
    cycle++;
  end

  initial begin
    $display("RUN both resets held for %0d core cycles from the start, LANES=%0d", RESET_CYCLES, LANES);

    // Release the core reset, then the APB reset at the next pclk edge
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    @(posedge pclk);
    #0.2;
    presetn = 1'b1;
    $display("RUN resets released at %0.1f ns", $realtime);

    // Stay idle with no traffic, so that the lane clock gates close
    @(posedge core_clk);
    #0.1;
    phase = "run";
    repeat (RUN_CYCLES) @(posedge core_clk);
    #0.7;
    $display("RUN done after %0d core cycles", RUN_CYCLES);
    $finish;
  end

endmodule
