// Scan shift through the chains of a netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 5.0;

  // Clocks, resets and scan
  // The resets stay released. With scan_mode at 1 they bypass their synchronizers,
  // and with scan_en at 1 no scan flop reads them.
  logic          core_clk = 1'b0;
  logic          pclk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          scan_en = 1'b1;
  logic          scan_mode = 1'b1;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  // Functional ports, inputs held at 0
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
  logic          pt_in_valid = 1'b0;
  logic [255:0]  pt_in_data = '0;
  logic [31:0]   pt_in_ctrl = '0;
  logic          pt_out_valid;
  logic [255:0]  pt_out_data;
  logic [31:0]   pt_out_ctrl;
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

  // Seed one pattern generator a chain
  logic [31:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
    end
  end

  // Shift with both clocks, then with core_clk alone, then with pclk alone
  int both_cycles;
  int alone_cycles;
  int total;
  logic [7:0] seen;
  logic core_tick;
  logic pclk_tick;

  initial begin
    if (!$value$plusargs("both=%d", both_cycles) || !$value$plusargs("alone=%d", alone_cycles)) begin
      $display("RUN missing +both or +alone");
      $finish;
    end
    total = both_cycles + 2 * alone_cycles;
    $display("RUN %0d cycles with both clocks, then %0d with each alone, at 10 ns", both_cycles, alone_cycles);

    for (int cycle = 0; cycle < total; cycle++) begin
      // Fall, sample scan_out and drive the next bits
      #(HALF_PERIOD);
      core_clk = 1'b0;
      pclk = 1'b0;
      #(HALF_PERIOD / 2);
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      core_tick = cycle < both_cycles + alone_cycles;
      pclk_tick = cycle < both_cycles || cycle >= both_cycles + alone_cycles;
      $display("SHIFT %0d %b %b %b%b", cycle, scan_in, seen, core_tick, pclk_tick);

      // Rise on the clocks of this cycle
      #(HALF_PERIOD / 2);
      core_clk = core_tick;
      pclk = pclk_tick;
      if (cycle % 1000 == 999) begin
        $display("RUN %0d cycles shifted", cycle + 1);
      end
    end

    $display("RUN done after %0d cycles", total);
    $finish;
  end

endmodule
