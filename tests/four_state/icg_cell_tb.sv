// Clock gate cells in four states

`timescale 1ns/1ps

module icg_cell_tb;

  localparam int CELLS = 5;
  localparam string NAMES = "ICGx1 ICGx2 ICGx3 ICGx4 ICGx5";

  logic clk = 1'b0;
  logic enable = 1'bx;
  logic test_enable = 1'b0;
  logic [CELLS-1:0] gated;
  int failures = 0;

  ICGx1_ASAP7_75t_R u_x1 (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated[0]));
  ICGx2_ASAP7_75t_R u_x2 (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated[1]));
  ICGx3_ASAP7_75t_R u_x3 (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated[2]));
  ICGx4_ASAP7_75t_R u_x4 (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated[3]));
  ICGx5_ASAP7_75t_R u_x5 (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated[4]));

  // Set the inputs, wait, then compare every cell's gated clock
  task automatic step(input string name, input logic next_clk, input logic next_enable,
                      input logic next_test_enable, input logic expected);
    clk = next_clk;
    enable = next_enable;
    test_enable = next_test_enable;
    #1;
    if (gated === {CELLS{expected}}) begin
      $display("STEP ok %s: GCLK %b", name, expected);
    end else begin
      $display("STEP FAIL %s: GCLK %b of %s, expected %b in each", name, gated, NAMES, expected);
      failures++;
    end
  endtask

  initial begin
    $display("RUN %s", NAMES);

    // Unknown enable: the low phase hides it, the high phase shows it
    step("low clock, enable unknown", 1'b0, 1'bx, 1'b0, 1'b0);
    step("high clock after an unknown enable", 1'b1, 1'bx, 1'b0, 1'bx);

    // Open, then closed, with the enable changing only in the high phase
    step("low clock, enable 1", 1'b0, 1'b1, 1'b0, 1'b0);
    step("high clock, enable 1 latched", 1'b1, 1'b1, 1'b0, 1'b1);
    step("enable falls in the high phase", 1'b1, 1'b0, 1'b0, 1'b1);
    step("low clock, enable 0", 1'b0, 1'b0, 1'b0, 1'b0);
    step("high clock, enable 0 latched", 1'b1, 1'b0, 1'b0, 1'b0);
    step("enable rises in the high phase", 1'b1, 1'b1, 1'b0, 1'b0);
    step("enable unknown in the high phase", 1'b1, 1'bx, 1'b0, 1'b0);

    // Test enable
    step("low clock, test enable 1", 1'b0, 1'b0, 1'b1, 1'b0);
    step("high clock, test enable latched", 1'b1, 1'b0, 1'b1, 1'b1);
    step("low clock, test enable unknown", 1'b0, 1'b0, 1'bx, 1'b0);
    step("high clock, test enable unknown latched", 1'b1, 1'b0, 1'bx, 1'bx);
    step("low clock, enable 1 over an unknown test enable", 1'b0, 1'b1, 1'bx, 1'b0);
    step("high clock, enable 1 latched", 1'b1, 1'b1, 1'bx, 1'b1);

    // An unknown clears once a known enable is latched
    step("low clock, both enables 0", 1'b0, 1'b0, 1'b0, 1'b0);
    step("high clock, closed", 1'b1, 1'b0, 1'b0, 1'b0);

    // Unknown clock
    step("low clock before an unknown clock", 1'b0, 1'b0, 1'b0, 1'b0);
    step("unknown clock, enable 0", 1'bx, 1'b0, 1'b0, 1'b0);
    step("unknown clock, enable 1", 1'bx, 1'b1, 1'b0, 1'bx);

    $display("RUN done with %0d failed steps", failures);
    $finish;
  end

endmodule
