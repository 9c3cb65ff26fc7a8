// Box descriptor store

module crf_box_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [5:0]   wr_index,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [5:0]   rd_index,
  output logic         rd_valid,
  output logic [255:0] rd_data
);

  logic         ce_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wd_q;
  logic [255:0] ram_rd;
  logic [255:0] rd_q;
  logic [2:0]   read_pipe_q;
  logic         ram_clk;

  // Drive the macro pins from flops
  always_ff @(posedge clk) begin
    ce_q <= wr_en | rd_en;
    we_q <= wr_en;
    if (wr_en) begin
      addr_q <= wr_index;
    end else if (rd_en) begin
      addr_q <= rd_index;
    end
  end

  // Capture write data only on a write, because it is held by the
  // other clock domain and sampled here under the commit enable
  always_ff @(posedge clk) begin
    if (wr_en) begin
      wd_q <= wr_data;
    end
  end

  // Clock the macro only in the cycles in which it is accessed
  crf_sram_clock_gate u_ram_gate (
    .clk       (clk),
    .enable    (ce_q),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wd_q),
    .rd_out  (ram_rd)
  );

  // Track reads through the pin flops
  always_ff @(posedge clk) begin
    read_pipe_q <= {read_pipe_q[1:0], rd_en & ~wr_en};
  end

  // Capture read data at the macro output
  always_ff @(posedge clk) begin
    if (read_pipe_q[1]) begin
      rd_q <= ram_rd;
    end
  end

  assign rd_valid = read_pipe_q[2];
  assign rd_data  = rd_q;

endmodule
