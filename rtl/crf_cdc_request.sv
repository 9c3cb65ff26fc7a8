// Request handshake across clocks

module crf_cdc_request (
  input  logic src_clk,
  input  logic src_live,
  input  logic src_request,
  output logic src_done,
  input  logic dst_clk,
  input  logic dst_live,
  input  logic dst_accept,
  output logic dst_fire
);

  logic req_q;
  logic ack_q;
  logic armed_q;
  logic req_sync;
  logic ack_sync;
  logic fire;

  crf_sync u_req_sync (
    .clk   (dst_clk),
    .clear (1'b0),
    .d     (req_q),
    .q     (req_sync)
  );

  crf_sync u_ack_sync (
    .clk   (src_clk),
    .clear (1'b0),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // Raise the request after the last one has returned to zero
  always_ff @(posedge src_clk) begin
    if (!src_live) begin
      req_q <= 1'b0;
    end else if (req_q) begin
      req_q <= ~ack_sync;
    end else begin
      req_q <= src_request & ~ack_sync;
    end
  end

  assign src_done = src_live & req_q & ack_sync;

  // Take a request only after its line was seen low
  assign fire = armed_q & req_sync & ~ack_q & dst_accept;

  always_ff @(posedge dst_clk) begin
    if (!dst_live) begin
      armed_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      armed_q <= ~req_sync | (armed_q & ~fire);
      ack_q   <= fire | (ack_q & req_sync);
    end
  end

  assign dst_fire = fire;

endmodule
