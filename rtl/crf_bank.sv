// Tile cache bank

module crf_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [47:0] wdata_q;
  logic        read_q;
  logic [63:0] macro_rdata;
  logic        ram_clk;

  // Register the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // Clock the macro only in the cycles in which it is accessed
  crf_sram_clock_gate u_ram_gate (
    .clk       (clk),
    .enable    (ce_q),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   ({16'd0, wdata_q}),
    .rd_out  (macro_rdata)
  );

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata[47:0];
    end
  end

  // Bits 63:48 of every word are written as zero and never read back
  logic unused_rdata;
  assign unused_rdata = ^macro_rdata[63:48];

endmodule
