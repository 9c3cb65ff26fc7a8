// Lane clock gate checker

module crf_tb_lane_clock (
  input logic clk,
  input logic gclk,
  input logic rst_n,
  input logic box_valid,
  input logic busy,
  input logic scan_en
);

  longint gated_edges = 0;
  longint edges_seen = 0;
  longint working_cycles = 0;
  longint idle_cycles = 0;
  int     closures = 0;
  longint idle_cycles_run = 0;
  int     error_count = 0;
  logic   enable_sampled = 1'b0;
  logic   scan_sampled = 1'b1;
  bit     started = 1'b0;
  string  path;

  initial
    path = $sformatf("%m");

  always @(posedge gclk)
    gated_edges++;

  // The core reset asserts the reset term between edges, so the edge after it may come or not
  bit reset_fell = 1'b0;

  always @(negedge rst_n)
    reset_fell = 1'b1;

  // Report the first errors only, as a gate held open fails in every idle cycle
  task automatic report(input string message);
    error_count++;
    if (error_count <= 10)
      $error("%0.3f ns  %s: %s", $realtime, path, message);
  endtask

  // Sample the enable terms in the low phase, where they are settled, and judge the rising edge that
  // followed the last sample. The terms change at rising edges, so the gate closes at the first rising
  // edge after the one at which the last term fell.
  always @(negedge clk) begin
    bit rose;
    rose = gated_edges != edges_seen;
    edges_seen = gated_edges;
    if (started && !scan_sampled) begin
      if (enable_sampled) begin
        working_cycles++;
        if (!rose)
          report("lane clock stopped while the lane works");
      end else begin
        idle_cycles++;
        if (rose && !reset_fell)
          report("lane clock ran a cycle after the lane went idle");
      end

      // Report the first closures of the gate and then every hundredth
      if (!enable_sampled && !rose && working_cycles > 0 && idle_cycles_run == 0) begin
        closures++;
        if (closures <= 2 || closures % 100 == 0)
          $display("%10.1f ns  %s: gate closed %0d times, %0d working and %0d idle cycles judged", $realtime,
                   path, closures, working_cycles, idle_cycles);
      end
      idle_cycles_run = enable_sampled ? 0 : idle_cycles_run + 1;
    end
    reset_fell = 1'b0;
    if (!$isunknown({rst_n, box_valid, busy, scan_en})) begin
      started = 1'b1;
      enable_sampled = !rst_n || box_valid || busy;
      scan_sampled = scan_en;
    end
  end

endmodule

bind crf_lane crf_tb_lane_clock u_lane_clock_check (
  .clk       (clk),
  .gclk      (gclk),
  .rst_n     (rst_n),
  .box_valid (box_valid),
  .busy      (busy),
  .scan_en   (scan_en)
);
