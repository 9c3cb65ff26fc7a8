// Event handshake across clocks

module crf_cdc_event (
  input  logic src_clk,
  input  logic src_live,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_live,
  input  logic dst_accept,
  output logic dst_pulse
);

  logic pending_q;
  logic req_q;
  logic ack_q;
  logic armed_q;
  logic req_sync;
  logic ack_sync;
  logic launch;
  logic fire;

  // Clear the request synchronizer while this side is not live, so that its
  // first live sample is 0 and a request raised before then is still taken.
  // The source drops its request as soon as either reset asserts, so the
  // line can't carry a request from before the reset.
  crf_sync u_req_sync (
    .clk   (dst_clk),
    .clear (~dst_live),
    .d     (req_q),
    .q     (req_sync)
  );

  crf_sync u_ack_sync (
    .clk   (src_clk),
    .clear (1'b0),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // Launch a request once the previous one has returned to zero
  assign launch = pending_q & ~req_q & ~ack_sync;

  // Hold events that arrive during a handshake for the next one
  always_ff @(posedge src_clk) begin
    if (!src_live) begin
      pending_q <= 1'b0;
      req_q     <= 1'b0;
    end else begin
      pending_q <= src_pulse | (pending_q & ~launch);
      req_q     <= launch | (req_q & ~ack_sync);
    end
  end

  // Accept a request only after its line was seen low, so that one request
  // is never taken twice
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

  assign dst_pulse = fire;

endmodule
