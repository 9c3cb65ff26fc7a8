// AXI4 read memory

module crf_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output int           errors
);
  import crf_tb_pkg::*;

  int error_count = 0;
  assign errors = error_count;

  typedef struct {
    logic [39:0] address;
    int          beats;
    longint      due;
  } burst_t;

  // Settings, written by the test before the first frame
  logic [39:0] frame_base = '0;
  longint      frame_width = 0;
  longint      frame_height = 0;
  longint      line_stride = 1;
  logic [39:0] error_low = '0;
  logic [39:0] error_high = '0;
  int          latency_min = 120;
  int          latency_max = 120;
  int          gap_percent = 0;
  int          arready_percent = 100;
  logic [31:0] random_state;

  // Output values for the next falling edge
  logic         arready_next = 1'b0;
  logic         rvalid_next = 1'b0;
  logic [127:0] rdata_next = '0;
  logic [1:0]   rresp_next = 2'b00;
  logic         rlast_next = 1'b0;

  // State and counters that the test reads
  burst_t      bursts[$];
  int          beat_index = 0;
  longint      cycle = 0;
  bit          active = 1'b0;
  int          outstanding = 0;
  int          peak_outstanding = 0;
  int          accepted_bursts = 0;
  int          accepted_beats = 0;
  int          error_beats = 0;
  bit          stray_request = 1'b0;
  bit          presenting_stray = 1'b0;
  int          stray_beats = 0;
  bit          early_rlast_request = 1'b0;
  bit          missing_rlast_request = 1'b0;
  int          rlast_faults = 0;
  longint      gap_cycles = 0;
  int          shortest_latency = 0;
  int          longest_latency = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    random_state = seed_state(seed, 2);
  end

  task automatic fail(input string message);
    error_count++;
    $error("%0.3f ns  axi memory: %s", $realtime, message);
  endtask

  // Draw the next random word. The state is updated here, not through an inout argument, because the
  // simulator dropped such an update of a module variable and the draws then stuck at one value.
  function automatic logic [31:0] draw();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (draw() % 100) < 32'(percent);
  endfunction

  // Draw a burst's latency in core cycles. Bursts still answer in order, so a short draw behind a long
  // one waits for it.
  function automatic int burst_latency();
    int value;
    value = latency_min;
    if (latency_max > latency_min)
      value += int'(draw() % 32'(latency_max - latency_min + 1));
    if (accepted_bursts == 0 || value < shortest_latency)
      shortest_latency = value;
    if (accepted_bursts == 0 || value > longest_latency)
      longest_latency = value;
    return value;
  endfunction

  function automatic bit inside_frame(input logic [39:0] address);
    longint offset;
    longint row;
    longint column;
    if (address < frame_base)
      return 1'b0;
    offset = longint'(address - frame_base);
    row = offset / line_stride;
    column = offset % line_stride;
    return row < frame_height && column + 16 <= 3 * frame_width;
  endfunction

  // Check one address handshake against the rules of the port
  task automatic check_burst(input logic [39:0] address, input int beats);
    if (arsize !== 3'd4)
      fail($sformatf("arsize %0d at %010h", arsize, address));
    if (arburst !== 2'b01)
      fail($sformatf("arburst %0d at %010h", arburst, address));
    if (arlen > 8'd11)
      fail($sformatf("arlen %0d at %010h", arlen, address));
    if (address[3:0] != 4'h0)
      fail($sformatf("address %010h is not a multiple of 16", address));
    if (int'(address[11:0]) + 16 * beats > 4096)
      fail($sformatf("burst of %0d beats at %010h crosses a 4 KB boundary", beats, address));
    for (int n = 0; n < beats; n++)
      if (!inside_frame(address + 40'(16 * n))) begin
        fail($sformatf("burst at %010h reads %010h outside the frame", address, address + 40'(16 * n)));
        break;
      end
  endtask

  // Drive a beat of the burst at the head of the queue
  task automatic present_beat();
    logic [39:0] address;
    address = bursts[0].address + 40'(16 * beat_index);
    rvalid_next = 1'b1;
    rdata_next = mem_beat(address);
    rlast_next = (beat_index == bursts[0].beats - 1);
    rresp_next = (address >= error_low && address < error_high) ? 2'b10 : 2'b00;

    // Corrupt rlast on one beat when asked, keeping the burst's length and data
    if (early_rlast_request && !rlast_next) begin
      early_rlast_request = 1'b0;
      rlast_next = 1'b1;
      rlast_faults++;
    end else if (missing_rlast_request && rlast_next) begin
      missing_rlast_request = 1'b0;
      rlast_next = 1'b0;
      rlast_faults++;
    end
  endtask

  // Fill the data lines with noise while no beat is offered
  task automatic present_idle();
    logic [127:0] noise;
    for (int k = 0; k < 4; k++)
      noise[32*k +: 32] = draw();
    rvalid_next = 1'b0;
    rdata_next = noise;
    rlast_next = noise[3];
    rresp_next = noise[5:4];
  endtask

  always @(posedge clk) begin
    bit ready;
    cycle++;
    if (!rst_n) begin
      // Drop every burst with the interface reset
      active = 1'b1;
      bursts.delete();
      beat_index = 0;
      outstanding = 0;
      presenting_stray = 1'b0;
      arready_next = 1'b0;
      present_idle();
    end else if (active) begin

      // Read data handshake
      if (rvalid && rready === 1'b1) begin
        if (presenting_stray) begin
          presenting_stray = 1'b0;
          stray_request = 1'b0;
          stray_beats++;
        end else begin
          accepted_beats++;
          if (rresp != 2'b00)
            error_beats++;
          beat_index++;
          if (beat_index == bursts[0].beats) begin
            void'(bursts.pop_front());
            beat_index = 0;
          end
        end
      end

      // Address handshake
      if (arvalid === 1'b1 && arready) begin
        check_burst(araddr, int'(arlen) + 1);
        bursts.push_back('{address: araddr, beats: int'(arlen) + 1, due: cycle + longint'(burst_latency())});
        accepted_bursts++;
      end
      outstanding = bursts.size();
      if (outstanding > peak_outstanding)
        peak_outstanding = outstanding;
      if (outstanding > 16)
        fail($sformatf("%0d bursts outstanding", outstanding));

      // Next beat, once an offered one is taken: a stray beat, the head burst once due, or a gap
      if (!rvalid || rready === 1'b1) begin
        if (stray_request && bursts.size() == 0) begin
          presenting_stray = 1'b1;
          rvalid_next = 1'b1;
          rdata_next = mem_beat(40'h0);
          rlast_next = 1'b1;
          rresp_next = 2'b00;
        end else if (bursts.size() > 0 && bursts[0].due <= cycle + 1) begin
          if (chance(gap_percent)) begin
            gap_cycles++;
            present_idle();
          end else begin
            present_beat();
          end
        end else begin
          present_idle();
        end
      end

      ready = chance(arready_percent);
      arready_next = !stray_request && ready;
    end
  end

  // Offer a stray beat at once. The test calls this as it releases core_rst_n between clock edges, so
  // that the design sees the beat at its first rising edge after the release.
  event stray_offered;

  task automatic offer_stray();
    presenting_stray = 1'b1;
    rvalid_next = 1'b1;
    rdata_next = mem_beat(40'h0);
    rlast_next = 1'b1;
    rresp_next = 2'b00;
    -> stray_offered;
  endtask

  // Change the inputs of the design at the falling edge, away from the edge where it samples them
  always @(negedge clk or stray_offered) begin
    arready <= arready_next;
    rvalid <= rvalid_next;
    rdata <= rdata_next;
    rresp <= rresp_next;
    rlast <= rlast_next;
  end

  // Check the master while the interface is in reset
  logic rst_sampled = 1'b1;
  always @(posedge clk) begin
    if (active && !rst_sampled && (arvalid !== 1'b0 || rready !== 1'b0))
      fail($sformatf("arvalid %b rready %b while core_rst_n is low", arvalid, rready));
    if (active && rst_sampled && rst_n && $isunknown({arvalid, rready}))
      fail($sformatf("arvalid %b rready %b unknown", arvalid, rready));
    rst_sampled <= rst_n;
  end

endmodule
