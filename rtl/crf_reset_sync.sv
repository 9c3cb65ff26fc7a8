// Reset synchronizer

module crf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Bypass in test mode so that the port controls the reset
  assign rst_sync_n = scan_mode ? rst_async_n : sync_q;

endmodule
