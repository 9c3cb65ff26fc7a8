// Pass-through stages

module crf_pt (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_ctrl,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_ctrl
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic [31:0]  stage1_ctrl;
  logic         stage2_valid;
  logic [255:0] stage2_data;
  logic [31:0]  stage2_ctrl;

  // Stage 1 by the west pins, stage 2 by the east pins. Neither has a
  // reset, so the latency stays two cycles through a core reset.
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data  <= in_data;
    stage1_ctrl  <= in_ctrl;
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
    stage2_ctrl  <= stage1_ctrl;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;
  assign out_ctrl  = stage2_ctrl;

endmodule
