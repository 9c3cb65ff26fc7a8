// Pass-through driver and latency checker

module crf_tb_passthrough (
  input  logic         clk,
  output logic         in_valid,
  output logic [255:0] in_data,
  output logic [31:0]  in_ctrl,
  input  logic         out_valid,
  input  logic [255:0] out_data,
  input  logic [31:0]  out_ctrl,
  output int           errors
);
  import crf_tb_pkg::*;

  int error_count = 0;
  assign errors = error_count;

  logic [31:0]  random_state;
  logic [288:0] sampled [2];
  logic [288:0] word;
  longint       edges = 0;
  longint       words_checked = 0;
  longint       valid_words = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 4);
    for (int k = 0; k < 9; k++)
      word[32*k +: 32] = draw();
    word[288] = draw() > 32'h7FFFFFFF;
    {in_valid, in_ctrl, in_data} = word;
  end

  task automatic fail(input string message);
    error_count++;
    $error("%0.3f ns  pass-through: %s", $realtime, message);
  endtask

  // Draw the next random word. The state is updated here, not through an inout argument, because the
  // simulator dropped such an update of a module variable and the draws then stuck at one value.
  function automatic logic [31:0] draw();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  // Compare the outputs with the inputs sampled two edges earlier
  always @(posedge clk) begin
    edges++;
    if (edges >= 3) begin
      words_checked++;
      if (sampled[1][288])
        valid_words++;
      if ({out_valid, out_ctrl, out_data} !== sampled[1])
        fail($sformatf("edge %0d: out valid %b ctrl %08h data %064h, in two cycles earlier valid %b ctrl %08h data %064h",
                       edges, out_valid, out_ctrl, out_data, sampled[1][288], sampled[1][287:256],
                       sampled[1][255:0]));
    end
    sampled[1] = sampled[0];
    sampled[0] = {in_valid, in_ctrl, in_data};

    // Draw the next word
    for (int k = 0; k < 9; k++)
      word[32*k +: 32] = draw();
    word[288] = draw() > 32'h7FFFFFFF;
  end

  // Drive it at the falling edge, away from the edge where the design samples it
  always @(negedge clk)
    if (edges != 0)
      {in_valid, in_ctrl, in_data} <= word;

endmodule
