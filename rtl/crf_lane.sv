// Resize lane

module crf_lane #(
  parameter int OUT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // frame size
  input  logic [13:4]  cfg_width,
  input  logic [13:0]  cfg_height,

  // box offer
  input  logic         box_valid,
  output logic         box_ready,
  input  logic [28:0]  box_src_x,
  input  logic [28:0]  box_src_y,
  input  logic [28:0]  box_step_x,
  input  logic [28:0]  box_step_y,
  input  logic [6:0]   box_width_m1,
  input  logic [6:0]   box_height_m1,
  input  logic [5:0]   box_index,
  output logic         gen_active,

  // tile reservation
  output logic         tile_request,
  output logic         tile_release,
  output logic [35:0]  tile_coords,
  input  logic         tile_response,
  input  logic [15:0]  tile_slots,
  input  logic         tile_ready,
  input  logic [15:0]  tile_resident,
  output logic         tile_waiting,
  output logic [15:0]  queued_slots,

  // grant loop
  output logic         loop_request,
  output logic [7:0]   loop_mask,
  output logic [63:0]  loop_addr,
  input  logic         grant,

  // bank read data through the crossbar
  output logic [15:0]  pick,
  input  logic [95:0]  pixel,

  // pairs to the normalizer
  output logic         out_valid,
  input  logic         out_ready,
  output logic [35:0]  out_pix0,
  output logic [35:0]  out_pix1,
  output logic         out_pair,
  output logic [5:0]   out_box,
  output logic [6:0]   out_row,
  output logic [6:0]   out_col,
  output logic [6:0]   out_width_m1,
  output logic         out_row_last,

  output logic         busy
);

  localparam int DEPTH = 4;
  localparam int OUT_PTR = $clog2(OUT_DEPTH);
  localparam logic [28:0] COORD_MAX = 29'h1fff_ffff;

  typedef enum logic [1:0] {
    TILE_NONE,
    TILE_REQUEST,
    TILE_WAIT,
    TILE_HELD
  } tile_state_t;

  logic gclk;
  logic clock_enable;

  // ---------------------------------------------------------------------------
  // Coordinate stepping

  logic        gen_active_q;
  logic [28:0] x_q;
  logic [28:0] y_q;
  logic [6:0]  col_q;
  logic [6:0]  row_q;
  logic [28:0] src_x_q;
  logic [28:0] step_x_q;
  logic [28:0] step_y_q;
  logic [6:0]  width_m1_q;
  logic [6:0]  height_m1_q;

  logic        gen_fire;
  logic        gen_row_end;
  logic        gen_box_end;
  logic        gen_load;
  logic [29:0] x_sum;
  logic [29:0] y_sum;

  // clamp stage
  logic        clamp_valid_q;
  logic [28:8] clamp_x_q;
  logic [28:8] clamp_y_q;
  logic        clamp_even_q;
  logic        clamp_row_last_q;
  logic        clamp_box_last_q;
  logic        clamp_accept;

  // tile stage
  logic        tile_valid_q;
  logic [12:0] x0_q;
  logic [12:0] x1_q;
  logic [12:0] y0_q;
  logic [12:0] y1_q;
  logic [7:0]  wx_q;
  logic [7:0]  wy_q;
  logic        tile_even_q;
  logic        tile_row_last_q;
  logic        tile_box_last_q;
  logic        tile_accept;
  logic        tile_fire;

  // box info for the output side
  logic [5:0]  info_box_q [2];
  logic [6:0]  info_width_m1_q [2];
  logic        info_write_q;
  logic        info_read_q;
  logic [1:0]  info_count_q;

  // reservation
  tile_state_t tile_state_q;
  logic [35:0] request_coords_q;
  logic        request_release_q;
  logic [8:0]  held_tx0_q;
  logic [8:0]  held_ty0_q;
  logic [8:0]  held_tx1_q;
  logic [8:0]  held_ty1_q;
  logic [15:0] held_slots_q;
  logic        covered;
  logic        lane_idle;
  logic        held_resident;

  // descriptor queue
  logic [15:0] queue_slot_q [DEPTH];
  logic [15:0] queue_place_q [DEPTH];
  logic [15:0] queue_weight_q [DEPTH];
  logic [2:0]  queue_flags_q [DEPTH];

  logic [15:0] new_slot;
  logic [15:0] new_place;
  logic [7:0]  new_mask;

  // grant loop registers
  logic        loop_valid_q;
  logic [7:0]  loop_mask_q;
  logic [2:0]  loop_count_q;
  logic [1:0]  loop_read_q;
  logic [1:0]  loop_write_q;
  logic [OUT_PTR:0] out_credit_q;

  // read pipeline
  logic        read1_valid_q;
  logic [7:0]  read1_pick_q;
  logic [15:0] read1_weight_q;
  logic [2:0]  read1_flags_q;
  logic        read2_valid_q;
  logic [7:0]  read2_pick_q;
  logic [15:0] read2_weight_q;
  logic [2:0]  read2_flags_q;
  logic        read3_valid_q;
  logic [7:0]  read3_pick_q;
  logic [15:0] read3_weight_q;
  logic [2:0]  read3_flags_q;

  // interpolation
  logic        pixel_valid_q;
  logic [95:0] pixel_q;
  logic [15:0] pixel_weight_q;
  logic [2:0]  pixel_flags_q;
  logic        difference_valid_q;
  logic [7:0]  corner_q [3];
  logic [8:0]  across_q [3];
  logic [8:0]  down_q [3];
  logic [9:0]  twist_q [3];
  logic [7:0]  difference_wx_q [6];
  logic [7:0]  difference_wy_q;
  logic [2:0]  difference_flags_q;
  logic        horizontal_valid_q;
  logic [15:0] top_q [3];
  logic [17:0] fall_q [3];
  logic [7:0]  horizontal_wy_q [3];
  logic [2:0]  horizontal_flags_q;
  logic        vertical_valid_q;
  logic [25:0] near_q [3];
  logic [21:0] far_q [3];
  logic [2:0]  vertical_flags_q;
  logic        result_valid_q;
  logic [35:0] result_q;
  logic [2:0]  result_flags_q;

  // output queue
  logic [35:0] out_pix0_q [OUT_DEPTH];
  logic [35:0] out_pix1_q [OUT_DEPTH];
  logic        out_pair_q [OUT_DEPTH];
  logic        out_row_last_q [OUT_DEPTH];
  logic        out_box_last_q [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] out_full_q;
  logic [OUT_PTR-1:0] out_write_q;
  logic [OUT_PTR-1:0] out_read_q;
  logic        out_open_q;
  logic [6:0]  out_col_q;
  logic [6:0]  out_row_q;
  logic        out_pop;

  // pair on offer to the normalizer
  logic        send_valid_q;
  logic [35:0] send_pix0_q;
  logic [35:0] send_pix1_q;
  logic        send_pair_q;
  logic        send_row_last_q;
  logic        send_box_last_q;
  logic        send_load;

  // ---------------------------------------------------------------------------
  // Clock gate

  // Keep the clock running through reset so that every flop sees it
  assign clock_enable = !rst_n || box_valid || busy;

  crf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // ---------------------------------------------------------------------------
  // Step the source coordinates

  assign gen_row_end = col_q == width_m1_q;
  assign gen_box_end = gen_row_end && row_q == height_m1_q;
  assign gen_fire = gen_active_q && clamp_accept;
  // Take a new box only once the last one is stepped through, so that the
  // offer never waits on this cycle's stepping
  assign box_ready = !gen_active_q && info_count_q != 2'd2;
  assign gen_load  = box_valid && box_ready;
  assign gen_active = gen_active_q;

  assign x_sum = {1'b0, x_q} + {1'b0, step_x_q};
  assign y_sum = {1'b0, y_q} + {1'b0, step_y_q};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      gen_active_q <= 1'b0;
    end else if (gen_load) begin
      gen_active_q <= 1'b1;
    end else if (gen_fire && gen_box_end) begin
      gen_active_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (gen_load) begin
      x_q         <= box_src_x;
      y_q         <= box_src_y;
      col_q       <= 7'd0;
      row_q       <= 7'd0;
      src_x_q     <= box_src_x;
      step_x_q    <= box_step_x;
      step_y_q    <= box_step_y;
      width_m1_q  <= box_width_m1;
      height_m1_q <= box_height_m1;
    end else if (gen_fire) begin
      if (gen_row_end) begin
        x_q   <= src_x_q;
        col_q <= 7'd0;
        row_q <= row_q + 7'd1;
        y_q   <= y_sum[29] ? COORD_MAX : y_sum[28:0];
      end else begin
        col_q <= col_q + 7'd1;
        x_q   <= x_sum[29] ? COORD_MAX : x_sum[28:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hold the sample position for the clamp

  assign clamp_accept = !clamp_valid_q || tile_accept;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      clamp_valid_q <= 1'b0;
    end else if (clamp_accept) begin
      clamp_valid_q <= gen_fire;
    end
  end

  always_ff @(posedge gclk) begin
    if (gen_fire && clamp_accept) begin
      clamp_x_q        <= x_q[28:8];
      clamp_y_q        <= y_q[28:8];
      clamp_even_q     <= !col_q[0];
      clamp_row_last_q <= gen_row_end;
      clamp_box_last_q <= gen_box_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Clamp x, x + 1, y and y + 1 to the frame

  logic [12:0] width_last;
  logic [12:0] height_last;
  logic [12:0] x_int;
  logic [12:0] y_int;
  logic        x_inside;
  logic        y_inside;

  logic [12:4] width_units;

  assign width_units = 9'(cfg_width - 10'd1);
  assign width_last  = {width_units[12:4], 4'hf};
  assign height_last = 13'(cfg_height - 14'd1);
  assign x_int = clamp_x_q[28:16];
  assign y_int = clamp_y_q[28:16];
  assign x_inside = x_int < width_last;
  assign y_inside = y_int < height_last;

  // Park a clamped sample beside the tile stage while that stage waits, so
  // that the stepping above never waits on this cycle's tile check
  logic [70:0] clamped;
  logic [70:0] spare_q;
  logic        spare_valid_q;
  logic        clamp_move;

  assign clamped = {x_inside ? x_int : width_last,
                    x_inside ? x_int + 13'd1 : width_last,
                    y_inside ? y_int : height_last,
                    y_inside ? y_int + 13'd1 : height_last,
                    clamp_x_q[15:8], clamp_y_q[15:8],
                    clamp_even_q, clamp_row_last_q, clamp_box_last_q};
  assign tile_accept = !spare_valid_q;
  assign clamp_move  = clamp_valid_q && tile_accept;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tile_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (!tile_valid_q || tile_fire) begin
      tile_valid_q  <= spare_valid_q || clamp_move;
      spare_valid_q <= 1'b0;
    end else if (clamp_move) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (clamp_move) begin
      spare_q <= clamped;
    end
  end

  always_ff @(posedge gclk) begin
    if ((!tile_valid_q || tile_fire) && (spare_valid_q || clamp_move)) begin
      {x0_q, x1_q, y0_q, y1_q, wx_q, wy_q, tile_even_q, tile_row_last_q, tile_box_last_q}
        <= spare_valid_q ? spare_q : clamped;
    end
  end

  // ---------------------------------------------------------------------------
  // Check the neighbourhood against the reserved tiles

  logic [8:0] tx0;
  logic [8:0] tx1;
  logic [8:0] ty0;
  logic [8:0] ty1;

  assign tx0 = x0_q[12:4];
  assign tx1 = x1_q[12:4];
  assign ty0 = y0_q[12:4];
  assign ty1 = y1_q[12:4];

  assign covered = tile_state_q == TILE_HELD
                   && (tx0 == held_tx0_q || tx0 == held_tx1_q)
                   && (tx1 == held_tx0_q || tx1 == held_tx1_q)
                   && (ty0 == held_ty0_q || ty0 == held_ty1_q)
                   && (ty1 == held_ty0_q || ty1 == held_ty1_q);

  // Take an output entry for every pair before its fetch is queued, so that a
  // queued fetch never waits for the normalizer and its slot is freed in time
  assign tile_fire = tile_valid_q && covered && loop_count_q != 3'(DEPTH)
                     && (!tile_even_q || out_credit_q != '0);

  assign lane_idle = !gen_active_q && !box_valid && !clamp_valid_q && !tile_valid_q && !spare_valid_q;

  always_comb begin
    held_resident = 1'b1;
    for (int k = 0; k < 4; k++) begin
      held_resident = held_resident & tile_resident[held_slots_q[k*4 +: 4]];
    end
  end

  // Release the old tiles and request the new ones together
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tile_state_q <= TILE_NONE;
    end else begin
      case (tile_state_q)
        TILE_NONE: begin
          if (tile_valid_q) begin
            tile_state_q <= TILE_REQUEST;
          end
        end
        TILE_REQUEST: begin
          if (tile_response) begin
            tile_state_q <= request_release_q ? TILE_NONE : tile_ready ? TILE_HELD : TILE_WAIT;
          end
        end
        TILE_WAIT: begin
          if (held_resident) begin
            tile_state_q <= TILE_HELD;
          end
        end
        default: begin
          if ((tile_valid_q && !covered) || lane_idle) begin
            tile_state_q <= TILE_REQUEST;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (tile_state_q == TILE_NONE || tile_state_q == TILE_HELD) begin
      request_coords_q  <= {ty1, ty0, tx1, tx0};
      request_release_q <= !tile_valid_q;
    end
  end

  // Load the held set in every cycle of a request, so that the late response
  // drives no enable here. The set is read only after the response.
  always_ff @(posedge gclk) begin
    if (tile_state_q == TILE_REQUEST) begin
      held_tx0_q   <= request_coords_q[8:0];
      held_tx1_q   <= request_coords_q[17:9];
      held_ty0_q   <= request_coords_q[26:18];
      held_ty1_q   <= request_coords_q[35:27];
      held_slots_q <= tile_slots;
    end
  end

  assign tile_request = tile_state_q == TILE_REQUEST;
  assign tile_release = request_release_q;
  assign tile_coords  = request_coords_q;
  assign tile_waiting = tile_state_q == TILE_REQUEST || tile_state_q == TILE_WAIT;

  // ---------------------------------------------------------------------------
  // Build the fetch: the slot of each corner and the low bits of x and y

  logic col0;
  logic col1;
  logic row0;
  logic row1;

  assign col0 = tx0 != held_tx0_q;
  assign col1 = tx1 != held_tx0_q;
  assign row0 = ty0 != held_ty0_q;
  assign row1 = ty1 != held_ty0_q;

  assign new_slot = {held_slots_q[{row1, col1, 2'b00} +: 4],
                     held_slots_q[{row1, col0, 2'b00} +: 4],
                     held_slots_q[{row0, col1, 2'b00} +: 4],
                     held_slots_q[{row0, col0, 2'b00} +: 4]};
  assign new_place = {y1_q[3:0], y0_q[3:0], x1_q[3:0], x0_q[3:0]};
  assign new_mask  = fetch_mask({y1_q[0], y0_q[0], x1_q[2:1], x0_q[2:1]});

  // Banks of the four corners, {y[0], x[2:1]}, from the corner bits
  // {y1[0], y0[0], x1[2:1], x0[2:1]}, top left first
  function automatic logic [11:0] corner_banks(logic [5:0] corner);
    return {corner[5], corner[3:2], corner[5], corner[1:0], corner[4], corner[3:2], corner[4], corner[1:0]};
  endfunction

  function automatic logic [7:0] fetch_mask(logic [5:0] corner);
    logic [11:0] banks;
    banks = corner_banks(corner);
    return (8'd1 << banks[2:0]) | (8'd1 << banks[5:3]) | (8'd1 << banks[8:6]) | (8'd1 << banks[11:9]);
  endfunction

  // ---------------------------------------------------------------------------
  // Queue the fetches

  always_ff @(posedge gclk) begin
    if (tile_fire) begin
      queue_slot_q[loop_write_q]   <= new_slot;
      queue_place_q[loop_write_q]  <= new_place;
      queue_weight_q[loop_write_q] <= {wy_q, wx_q};
      queue_flags_q[loop_write_q]  <= {tile_box_last_q, tile_row_last_q, tile_even_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Grant loop
  //
  // Both outcomes of the grant are prepared from registers, and the grant only
  // selects between them, so the loop is mask, conflict test, grant and enable.

  logic [1:0] read_next;
  logic [2:0] count_granted;
  logic [2:0] count_held;
  logic [7:0] mask_granted;
  logic [7:0] mask_held;

  assign read_next = loop_read_q + 2'd1;

  assign count_granted = loop_count_q - 3'd1 + 3'(tile_fire);
  assign count_held    = loop_count_q + 3'(tile_fire);

  assign mask_granted = loop_count_q >= 3'd2 ? fetch_mask({queue_place_q[read_next][12], queue_place_q[read_next][8],
                                                                 queue_place_q[read_next][6:5], queue_place_q[read_next][2:1]}) : new_mask;
  assign mask_held    = loop_count_q != 3'd0 ? loop_mask_q : new_mask;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      loop_valid_q <= 1'b0;
      loop_count_q <= 3'd0;
      loop_read_q  <= 2'd0;
      loop_write_q <= 2'd0;
    end else begin
      loop_valid_q <= grant ? count_granted != 3'd0 : count_held != 3'd0;
      loop_count_q <= grant ? count_granted : count_held;
      loop_read_q  <= grant ? read_next : loop_read_q;
      loop_write_q <= loop_write_q + 2'(tile_fire);
    end
  end

  always_ff @(posedge gclk) begin
    loop_mask_q <= grant ? mask_granted : mask_held;
  end

  // Count the free output entries
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_credit_q <= (OUT_PTR+1)'(OUT_DEPTH);
    end else begin
      out_credit_q <= out_credit_q + (OUT_PTR+1)'(out_pop) - (OUT_PTR+1)'(tile_fire && tile_even_q);
    end
  end

  assign loop_request = loop_valid_q;
  assign loop_mask    = loop_mask_q;

  // Spread the head's word addresses, {slot, y[3:1], x[3]}, over the banks
  logic [15:0] head_slot;
  logic [15:0] head_place;

  assign head_slot  = queue_slot_q[loop_read_q];
  assign head_place = queue_place_q[loop_read_q];

  logic [11:0] head_banks;
  logic [7:0]  head_word [4];

  assign head_banks   = corner_banks({head_place[12], head_place[8], head_place[6:5], head_place[2:1]});
  assign head_word[0] = {head_slot[3:0], head_place[11:9], head_place[3]};
  assign head_word[1] = {head_slot[7:4], head_place[11:9], head_place[7]};
  assign head_word[2] = {head_slot[11:8], head_place[15:13], head_place[3]};
  assign head_word[3] = {head_slot[15:12], head_place[15:13], head_place[7]};

  // Give each bank its slice by compare, not by a part-select write at a
  // computed offset, which the elaborated copy turned into a negative shift
  // that one simulator read as zero. Corners that share a bank share the word.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (head_banks[2:0] == 3'(b)) begin
        loop_addr[b*8 +: 8] = head_word[0];
      end else if (head_banks[5:3] == 3'(b)) begin
        loop_addr[b*8 +: 8] = head_word[1];
      end else if (head_banks[8:6] == 3'(b)) begin
        loop_addr[b*8 +: 8] = head_word[2];
      end else if (head_banks[11:9] == 3'(b)) begin
        loop_addr[b*8 +: 8] = head_word[3];
      end else begin
        loop_addr[b*8 +: 8] = 8'd0;
      end
    end
  end

  // Mark the slots that queued fetches still read
  logic [15:0] queued_slots_q;

  always_ff @(posedge gclk) begin
    logic [15:0] slots;
    slots = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (3'(2'(k - int'(loop_read_q))) < loop_count_q) begin
        for (int c = 0; c < 4; c++) begin
          slots[queue_slot_q[k][c*4 +: 4]] = 1'b1;
        end
      end
    end
    queued_slots_q <= slots;
  end

  assign queued_slots = queued_slots_q;

  // ---------------------------------------------------------------------------
  // Follow the fetch through the banks

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
      read3_valid_q <= 1'b0;
    end else begin
      read1_valid_q <= grant;
      read2_valid_q <= read1_valid_q;
      read3_valid_q <= read2_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    read1_pick_q   <= {head_place[12], head_place[8], head_place[6:4], head_place[2:0]};
    read1_weight_q <= queue_weight_q[loop_read_q];
    read1_flags_q  <= queue_flags_q[loop_read_q];
    read2_pick_q   <= read1_pick_q;
    read2_weight_q <= read1_weight_q;
    read2_flags_q  <= read1_flags_q;
    read3_pick_q   <= read2_pick_q;
    read3_weight_q <= read2_weight_q;
    read3_flags_q  <= read2_flags_q;
  end

  // Pick {bank, word half} of each corner: {y[0], x[2:0]}
  assign pick = {read3_pick_q[7], read3_pick_q[5:3],
                 read3_pick_q[7], read3_pick_q[2:0],
                 read3_pick_q[6], read3_pick_q[5:3],
                 read3_pick_q[6], read3_pick_q[2:0]};

  // ---------------------------------------------------------------------------
  // Interpolate horizontally, then vertically, and round once
  //
  // With p00 and p01 the top pair, p10 and p11 the bottom pair, top - bottom is
  // (p10 - p00) * 256 + ((p11 - p10) - (p01 - p00)) * wx, so each stage needs
  // one product per value: top = p00 * 256 + (p01 - p00) * wx, then
  // v = top * 256 + (bottom - top) * wy.

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pixel_valid_q      <= 1'b0;
      difference_valid_q <= 1'b0;
      horizontal_valid_q <= 1'b0;
      vertical_valid_q   <= 1'b0;
      result_valid_q     <= 1'b0;
    end else begin
      pixel_valid_q      <= read3_valid_q;
      difference_valid_q <= pixel_valid_q;
      horizontal_valid_q <= difference_valid_q;
      vertical_valid_q   <= horizontal_valid_q;
      result_valid_q     <= vertical_valid_q;
    end
  end

  // Capture the four pixels
  always_ff @(posedge gclk) begin
    if (read3_valid_q) begin
      pixel_q        <= pixel;
      pixel_weight_q <= read3_weight_q;
      pixel_flags_q  <= read3_flags_q;
    end
  end

  // Take the differences, and copy the weights for each channel
  always_ff @(posedge gclk) begin
    if (pixel_valid_q) begin
      for (int c = 0; c < 3; c++) begin
        logic [8:0] top_step;
        logic [8:0] bottom_step;
        top_step    = 9'(pixel_q[24 + c*8 +: 8]) - 9'(pixel_q[c*8 +: 8]);
        bottom_step = 9'(pixel_q[72 + c*8 +: 8]) - 9'(pixel_q[48 + c*8 +: 8]);
        corner_q[c] <= pixel_q[c*8 +: 8];
        across_q[c] <= top_step;
        down_q[c]   <= 9'(pixel_q[48 + c*8 +: 8]) - 9'(pixel_q[c*8 +: 8]);
        twist_q[c]  <= 10'($signed(bottom_step)) - 10'($signed(top_step));
        difference_wx_q[c]     <= pixel_weight_q[7:0];
        difference_wx_q[3 + c] <= pixel_weight_q[7:0];
      end
      difference_wy_q    <= pixel_weight_q[15:8];
      difference_flags_q <= pixel_flags_q;
    end
  end

  // Blend left and right
  always_ff @(posedge gclk) begin
    // Each blend lies in 0 to 65280 and each difference in -65280 to 65280, so
    // the top bits of the sums carry no value
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0] top;
    logic signed [18:0] fall;
    /* verilator lint_on UNUSEDSIGNAL */
    if (difference_valid_q) begin
      for (int c = 0; c < 3; c++) begin
        top  = 18'($signed({2'b00, corner_q[c], 8'd0})) + 18'($signed(across_q[c])) * 18'($signed({1'b0, difference_wx_q[c]}));
        fall = 19'($signed({down_q[c], 8'd0})) + 19'($signed(twist_q[c])) * 19'($signed({1'b0, difference_wx_q[3 + c]}));
        top_q[c]  <= top[15:0];
        fall_q[c] <= fall[17:0];
        horizontal_wy_q[c] <= difference_wy_q;
      end
      horizontal_flags_q <= difference_flags_q;
    end
  end

  // Blend top and bottom in two steps, low and high nibble of the weight
  always_ff @(posedge gclk) begin
    if (horizontal_valid_q) begin
      for (int c = 0; c < 3; c++) begin
        near_q[c] <= 26'($signed({2'b00, top_q[c], 8'd0})) + 26'($signed(fall_q[c])) * 26'($signed({1'b0, horizontal_wy_q[c][3:0]}))
                     + 26'sd2048;
        far_q[c]  <= 22'($signed(fall_q[c])) * 22'($signed({1'b0, horizontal_wy_q[c][7:4]}));
      end
      vertical_flags_q <= horizontal_flags_q;
    end
  end

  // Add the halves and round half up to Q8.4
  always_ff @(posedge gclk) begin
    // The rounding drops the twelve fraction bits of the blend
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] blend;
    /* verilator lint_on UNUSEDSIGNAL */
    if (vertical_valid_q) begin
      for (int c = 0; c < 3; c++) begin
        blend = near_q[c] + {far_q[c], 4'd0};
        result_q[c*12 +: 12] <= blend[23:12];
      end
      result_flags_q <= vertical_flags_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair the results in the output queue

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_write_q <= '0;
      out_open_q  <= 1'b0;
    end else if (result_valid_q) begin
      if (result_flags_q[0] && !result_flags_q[1]) begin
        out_open_q <= 1'b1;
      end else begin
        out_open_q  <= 1'b0;
        out_write_q <= out_write_q == OUT_PTR'(OUT_DEPTH - 1) ? '0 : out_write_q + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (result_valid_q) begin
      if (result_flags_q[0]) begin
        out_pix0_q[out_write_q] <= result_q;
        out_pix1_q[out_write_q] <= result_q;
        out_pair_q[out_write_q] <= 1'b0;
      end else begin
        out_pix1_q[out_write_q] <= result_q;
        out_pair_q[out_write_q] <= 1'b1;
      end
      out_row_last_q[out_write_q] <= result_flags_q[1];
      out_box_last_q[out_write_q] <= result_flags_q[2];
    end
  end

  // Move the oldest pair into the send register when it is empty or taken
  assign out_pop   = send_valid_q && out_ready;
  assign send_load = out_full_q[out_read_q] && (!send_valid_q || out_ready);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_full_q <= '0;
      out_read_q <= '0;
    end else begin
      for (int k = 0; k < OUT_DEPTH; k++) begin
        if (result_valid_q && OUT_PTR'(k) == out_write_q && !(result_flags_q[0] && !result_flags_q[1])) begin
          out_full_q[k] <= 1'b1;
        end else if (send_load && OUT_PTR'(k) == out_read_q) begin
          out_full_q[k] <= 1'b0;
        end
      end
      if (send_load) begin
        out_read_q <= out_read_q == OUT_PTR'(OUT_DEPTH - 1) ? '0 : out_read_q + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      send_valid_q <= 1'b0;
    end else if (send_load) begin
      send_valid_q <= 1'b1;
    end else if (out_pop) begin
      send_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (send_load) begin
      send_pix0_q     <= out_pix0_q[out_read_q];
      send_pix1_q     <= out_pix1_q[out_read_q];
      send_pair_q     <= out_pair_q[out_read_q];
      send_row_last_q <= out_row_last_q[out_read_q];
      send_box_last_q <= out_box_last_q[out_read_q];
    end
  end

  // Count the columns and rows of the pairs sent
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_col_q <= 7'd0;
      out_row_q <= 7'd0;
    end else if (out_pop) begin
      if (send_row_last_q) begin
        out_col_q <= 7'd0;
        out_row_q <= send_box_last_q ? 7'd0 : out_row_q + 7'd1;
      end else begin
        out_col_q <= out_col_q + 7'd2;
      end
    end
  end

  assign out_valid    = send_valid_q;
  assign out_pix0     = send_pix0_q;
  assign out_pix1     = send_pix1_q;
  assign out_pair     = send_pair_q;
  assign out_row_last = send_row_last_q;
  assign out_col      = out_col_q;
  assign out_row      = out_row_q;
  assign out_box      = info_box_q[info_read_q];
  assign out_width_m1 = info_width_m1_q[info_read_q];

  // Keep the index and width of the boxes in flight
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      info_write_q <= 1'b0;
      info_read_q  <= 1'b0;
      info_count_q <= 2'd0;
    end else begin
      if (gen_load) begin
        info_write_q <= !info_write_q;
      end
      if (out_pop && send_box_last_q) begin
        info_read_q <= !info_read_q;
      end
      info_count_q <= info_count_q + 2'(gen_load) - 2'(out_pop && send_box_last_q);
    end
  end

  always_ff @(posedge gclk) begin
    if (gen_load) begin
      info_box_q[info_write_q]      <= box_index;
      info_width_m1_q[info_write_q] <= box_width_m1;
    end
  end

  // ---------------------------------------------------------------------------
  // Report activity

  assign busy = gen_active_q || clamp_valid_q || tile_valid_q || spare_valid_q
                || tile_state_q != TILE_NONE || loop_count_q != 3'd0
                || read1_valid_q || read2_valid_q || read3_valid_q
                || pixel_valid_q || difference_valid_q || horizontal_valid_q || vertical_valid_q
                || result_valid_q
                || out_full_q != '0 || out_open_q || send_valid_q;

endmodule
