// SRAM clock gate

module crf_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Drive the macro's clock pin from the x5 cell
  // The pin takes 25 fF. The lane gates' x1 cell takes about 180 ps into that load at SS,
  // with an edge over the macro's transition limit; x5 takes about 65 ps.
  ICGx5_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
