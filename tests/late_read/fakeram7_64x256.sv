// Late-read model of fakeram7_64x256

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  realtime     period = 1.0;
  int unsigned accesses = 0;
  int          reads = 0;
  int          writes = 0;
  int          unknowns = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
  end

  // Read the old word, then replace it
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        writes++;
      end else begin
        reads++;
      end
      accesses++;
      expire(accesses);
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

  // Drop the word half a period after the capture edge that follows the access.
  // The timer runs on time, not on clk, because clk may be gated off after the access.
  task automatic expire(input int unsigned access);
    fork
      begin
        #(1.5 * period);
        if (accesses == access) begin
          rd_out = 'x;
          unknowns++;
        end
      end
    join_none
  endtask

  final
    $display("late-read model %m: %0d reads, %0d writes, %0d times unknown", reads, writes, unknowns);

endmodule
