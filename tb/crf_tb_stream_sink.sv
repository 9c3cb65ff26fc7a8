// AXI4-Stream sink and checker

module crf_tb_stream_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic [15:0]  tuser,
  output int           errors
);
  import crf_tb_pkg::*;

  int error_count = 0;
  assign errors = error_count;

  localparam int MAX_BOXES = 64;
  localparam int MAX_BEATS = 64 * 128 * 3 * 8;

  // Expected stream of the case
  logic [143:0] expect_beats [MAX_BEATS];
  logic [63:0]  box_words [MAX_BOXES];
  int           box_count = 0;
  int           total_beats = 0;
  int           total_packets = 0;
  int           box_offset [MAX_BOXES];
  int           box_width [MAX_BOXES];
  int           box_height [MAX_BOXES];

  // Settings
  int           ready_percent = 100;
  bit           stop_mid_packet = 1'b0;
  bit           stall = 1'b0;
  int           pad_hold = 0;
  logic [31:0]  random_state;

  // Frame progress
  bit           active = 1'b0;
  bit           armed = 1'b0;
  bit           complete = 1'b0;
  int           next_row [MAX_BOXES];
  int           packets_done = 0;
  int           beats_done = 0;
  longint       beats_accepted = 0;
  longint       stalled_cycles = 0;
  longint       pad_bytes = 0;
  longint       zero_point_bytes = 0;
  int           padded_beats = 0;
  int           padded_beats_held = 0;
  realtime      last_beat_time = 0;

  // Packet in progress
  bit           in_packet = 1'b0;
  int           packet_box;
  int           packet_row;
  int           packet_beat;
  int           plane_beats;
  int           packet_first;
  bit           packet_end_of_frame;

  logic         tready_next = 1'b0;

  // Beat offered without tready, for the stability rule
  bit           held = 1'b0;
  int           held_cycles = 0;
  logic [160:0] held_beat = '0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    tready = 1'b0;
    random_state = seed_state(seed, 3);
  end

  task automatic fail(input string message);
    error_count++;
    $error("%0.3f ns  stream: %s", $realtime, message);
  endtask

  // Draw the next random word. The state is updated here, not through an inout argument, because the
  // simulator dropped such an update of a module variable and the draws then stuck at one value.
  function automatic logic [31:0] draw();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  // Read boxes.memh and expect.memh of a case
  task automatic load(input string folder, input int boxes, input int beats);
    int sum;
    box_count = boxes;
    total_beats = beats;
    if (boxes > 0)
      $readmemh({folder, "/boxes.memh"}, box_words, 0, boxes - 1);
    if (beats > 0)
      $readmemh({folder, "/expect.memh"}, expect_beats, 0, beats - 1);
    sum = 0;
    total_packets = 0;
    for (int b = 0; b < boxes; b++) begin
      box_offset[b] = int'(box_words[b][63:32]);
      box_height[b] = int'(box_words[b][31:16]);
      box_width[b] = int'(box_words[b][15:0]);
      if (box_offset[b] != sum)
        fail($sformatf("boxes.memh: box %0d starts at beat %0d, not %0d", b, box_offset[b], sum));
      sum += 3 * ((box_width[b] + 15) / 16) * box_height[b];
      total_packets += box_height[b];
    end
    if (sum != beats)
      fail($sformatf("boxes.memh gives %0d beats, frame.memh %0d", sum, beats));
  endtask

  // Expect the rows of another box for an entry, after that box's descriptor was committed to it
  function automatic void copy_box(input int entry, input int source);
    box_offset[entry] = int'(box_words[source][63:32]);
    box_height[entry] = int'(box_words[source][31:16]);
    box_width[entry] = int'(box_words[source][15:0]);
    count_frame();
  endfunction

  function automatic void restore_box(input int entry);
    copy_box(entry, entry);
  endfunction

  function automatic void count_frame();
    total_beats = 0;
    total_packets = 0;
    for (int b = 0; b < box_count; b++) begin
      total_beats += 3 * ((box_width[b] + 15) / 16) * box_height[b];
      total_packets += box_height[b];
    end
  endfunction

  // Expect a whole frame from now on
  function automatic void arm();
    for (int b = 0; b < MAX_BOXES; b++)
      next_row[b] = 0;
    packets_done = 0;
    beats_done = 0;
    padded_beats = 0;
    padded_beats_held = 0;
    in_packet = 1'b0;
    complete = (total_packets == 0);
    armed = !complete;
  endfunction

  function automatic int output_pixels();
    int sum;
    sum = 0;
    for (int b = 0; b < box_count; b++)
      sum += box_width[b] * box_height[b];
    return sum;
  endfunction

  // Byte mask of a keep word
  function automatic logic [127:0] keep_mask(input logic [15:0] keep);
    logic [127:0] mask;
    for (int k = 0; k < 16; k++)
      mask[8*k +: 8] = {8{keep[k]}};
    return mask;
  endfunction

  // Check one accepted beat against the case
  task automatic check_beat();
    int          index;
    int          plane;
    logic [143:0] expected;
    bit          pad_only;

    if (!armed) begin
      fail($sformatf("beat outside a frame, tuser %04h", tuser));
      return;
    end

    if (!in_packet) begin
      packet_box = int'(tuser[5:0]);
      packet_row = int'(tuser[12:6]);
      if (packet_box >= box_count) begin
        fail($sformatf("packet of box %0d, the frame has %0d boxes", packet_box, box_count));
        return;
      end
      if (packet_row >= box_height[packet_box]) begin
        fail($sformatf("packet of box %0d row %0d, the box has %0d rows", packet_box, packet_row,
                       box_height[packet_box]));
        return;
      end
      if (packet_row != next_row[packet_box])
        fail($sformatf("box %0d sent row %0d where row %0d was due", packet_box, packet_row,
                       next_row[packet_box]));
      in_packet = 1'b1;
      packet_beat = 0;
      plane_beats = (box_width[packet_box] + 15) / 16;
      packet_first = box_offset[packet_box] + packet_row * 3 * plane_beats;
      packet_end_of_frame = (packets_done == total_packets - 1);
    end

    index = packet_first + packet_beat;
    plane = packet_beat / plane_beats;
    expected = expect_beats[index];

    if (int'(tuser[5:0]) != packet_box || int'(tuser[12:6]) != packet_row)
      fail($sformatf("box %0d row %0d beat %0d: tuser %04h changed box or row", packet_box, packet_row,
                     packet_beat, tuser));
    if (int'(tuser[15:14]) != plane)
      fail($sformatf("box %0d row %0d beat %0d: plane %0d, expected %0d", packet_box, packet_row,
                     packet_beat, tuser[15:14], plane));
    if (tuser[13] !== packet_end_of_frame)
      fail($sformatf("box %0d row %0d beat %0d: end of frame %b, expected %b", packet_box, packet_row,
                     packet_beat, tuser[13], packet_end_of_frame));
    if (tlast !== (packet_beat == 3 * plane_beats - 1))
      fail($sformatf("box %0d row %0d beat %0d: tlast %b", packet_box, packet_row, packet_beat, tlast));
    if ({tkeep, tdata} !== expected) begin
      pad_only = (tkeep === expected[143:128]) && (((tdata ^ expected[127:0]) & keep_mask(tkeep)) === '0);
      fail($sformatf("box %0d row %0d beat %0d: got %04h %032h, expected %04h %032h%s", packet_box,
                     packet_row, packet_beat, tkeep, tdata, expected[143:128], expected[127:0],
                     pad_only ? ", pad bytes differ" : ""));
    end

    // Count the pad bytes compared, and those that carry the unsigned zero point
    for (int k = 0; k < 16; k++) begin
      if (tkeep[k] === 1'b0) begin
        pad_bytes++;
        if (tdata[8*k +: 8] === 8'h80)
          zero_point_bytes++;
      end
    end

    beats_done++;
    packet_beat++;
    if (packet_beat == 3 * plane_beats || tlast === 1'b1) begin
      in_packet = 1'b0;
      packets_done++;
      next_row[packet_box] = packet_row + 1;
      if (packets_done == total_packets) begin
        complete = 1'b1;
        armed = 1'b0;
        last_beat_time = $realtime;
        if (beats_done != total_beats)
          fail($sformatf("frame ended after %0d beats, expected %0d", beats_done, total_beats));
      end
    end
  endtask

  always @(posedge clk) begin
    bit ready;
    if (!rst_n) begin
      // Discard a packet cut by the interface reset
      active = 1'b1;
      in_packet = 1'b0;
      held = 1'b0;
      armed = 1'b0;
      stall = 1'b0;
    end else if (active) begin

      // Stability of a beat offered without tready
      if (held && (tvalid !== 1'b1 || {tuser, tlast, tkeep, tdata} !== held_beat))
        fail($sformatf("beat changed or withdrawn before tready: tvalid %b tuser %04h %032h, offered %04h %032h",
                       tvalid, tuser, tdata, held_beat[160:145], held_beat[127:0]));
      held = (tvalid === 1'b1 && tready !== 1'b1);
      if (held)
        stalled_cycles++;
      held_beat = {tuser, tlast, tkeep, tdata};

      if (tvalid === 1'b1 && tready === 1'b1) begin
        beats_accepted++;
        if (armed && tkeep !== 16'hFFFF) begin
          padded_beats++;
          if (held_cycles >= pad_hold)
            padded_beats_held++;
        end
        check_beat();
        if (stop_mid_packet && in_packet) begin
          stop_mid_packet = 1'b0;
          stall = 1'b1;
        end
      end
    end

    held_cycles = held ? held_cycles + 1 : 0;

    // With pad_hold set, offer tready only to a beat already seen waiting: a full beat after one cycle,
    // a beat with pad bytes after pad_hold cycles
    ready = (draw() % 100) < 32'(ready_percent);
    if (pad_hold > 0)
      ready &= held && held_cycles >= ((tkeep === 16'hFFFF) ? 1 : pad_hold);
    tready_next = !stall && ready;
  end

  // Change tready at the falling edge, away from the edge where the design samples it
  always @(negedge clk)
    tready <= tready_next;

  // Check tvalid in reset, from the edge after core_rst_n was seen low
  logic rst_sampled = 1'b1;
  always @(posedge clk) begin
    if (active && !rst_sampled && tvalid !== 1'b0)
      fail($sformatf("tvalid %b while core_rst_n is low", tvalid));
    if (active && rst_sampled && rst_n && $isunknown(tvalid))
      fail("tvalid unknown");
    rst_sampled <= rst_n;
  end

endmodule
