// Box sequencer and tile tags

module crf_seq #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // frame
  input  logic                frame_start,
  input  logic [6:0]          cfg_box_count,
  input  logic [13:4]         cfg_width,
  input  logic [13:0]         cfg_height,
  output logic                lanes_done,

  // box store
  output logic                box_rd_en,
  output logic [5:0]          box_rd_index,
  input  logic                box_rd_valid,
  // The descriptor's reserved words and bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        box_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // box offer to the lanes
  output logic [LANES-1:0]    box_valid,
  input  logic [LANES-1:0]    box_ready,
  output logic [28:0]         box_src_x,
  output logic [28:0]         box_src_y,
  output logic [28:0]         box_step_x,
  output logic [28:0]         box_step_y,
  output logic [6:0]          box_width_m1,
  output logic [6:0]          box_height_m1,
  output logic [5:0]          box_index,
  input  logic [LANES-1:0]    gen_active,
  input  logic [LANES-1:0]    lane_busy,

  // tile reservation
  input  logic [LANES-1:0]    tile_request,
  input  logic [LANES-1:0]    tile_release,
  input  logic [LANES*36-1:0] tile_coords,
  output logic [LANES-1:0]    tile_response,
  output logic [15:0]         tile_slots,
  output logic                tile_ready,
  output logic [15:0]         tile_resident,
  output logic [15:0]         tile_wanted,

  // tile fill
  output logic                fill_tile_valid,
  input  logic                fill_tile_ready,
  output logic [8:0]          fill_tile_x,
  output logic [8:0]          fill_tile_y,
  output logic [3:0]          fill_tile_slot,
  input  logic [1:0]          row_done,
  input  logic [7:0]          row_done_slot,
  input  logic                fill_idle
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam int SLOTS = 16;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int AHEAD = 4;
  localparam int AHEAD_BITS = 2;
  localparam int SCANS = LANES + AHEAD;
  localparam int SCAN_BITS = $clog2(SCANS);

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_SORT,
    FRAME_DISPATCH,
    FRAME_DRAIN,
    FRAME_DONE
  } frame_state_t;


  typedef enum logic [2:0] {
    TAG_IDLE,
    TAG_LOOK,
    TAG_ALLOCATE,
    TAG_RESPOND,
    TAG_PROBE
  } tag_state_t;

  frame_state_t frame_state_q;
  tag_state_t   tag_state_q;

  logic [6:0]   box_total;
  logic [6:0]   read_issued_q;
  logic [6:0]   read_returned_q;

  assign box_total = cfg_box_count > 7'd64 ? 7'd64 : cfg_box_count;

  // ---------------------------------------------------------------------------
  // Sort the boxes by the source tile of their origin

  logic [17:0] sort_key_q [64];
  logic [5:0]  sort_index_q [64];
  logic [63:0] sort_valid_q;
  logic [17:0] new_key [4];
  logic [5:0]  new_index;
  logic        sort_compare;
  logic        sort_insert;
  logic [63:0] sort_after;
  logic [17:0] insert_key;
  logic [5:0]  insert_index;

  // Insert in two steps, compare then shift, one key every other cycle, because
  // the compare fans the new key out to every entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_compare <= 1'b0;
      sort_insert  <= 1'b0;
    end else begin
      sort_compare <= frame_state_q == FRAME_SORT && box_rd_valid;
      sort_insert  <= sort_compare;
    end
  end

  always_ff @(posedge clk) begin
    // Keep a copy of the key for each quarter of the list, for the fan-out
    for (int k = 0; k < 4; k++) begin
      new_key[k] <= {box_rd_data[60:52], box_rd_data[28:20]};
    end
    new_index    <= read_returned_q[5:0];
    insert_key   <= new_key[0];
    insert_index <= new_index;
  end

  // Find the entries that move up one place, and none while no key is inserted
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      sort_after[i] <= sort_compare && (!sort_valid_q[i] || sort_key_q[i] > new_key[i / 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      sort_valid_q <= '0;
    end else if (sort_insert) begin
      sort_valid_q <= {sort_valid_q[62:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (sort_after[0]) begin
      sort_key_q[0]   <= insert_key;
      sort_index_q[0] <= insert_index;
    end
    for (int i = 1; i < 64; i++) begin
      if (sort_after[i - 1]) begin
        sort_key_q[i]   <= sort_key_q[i - 1];
        sort_index_q[i] <= sort_index_q[i - 1];
      end else if (sort_after[i]) begin
        sort_key_q[i]   <= insert_key;
        sort_index_q[i] <= insert_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read every box once to sort, then twice more in sorted order: once to
  // find its tile range for the prefetch, once to hand it to a lane

  typedef enum logic [1:0] {
    PREPARE_READ,
    PREPARE_WAIT,
    PREPARE_MULTIPLY,
    PREPARE_PUSH
  } prepare_state_t;

  typedef enum logic [1:0] {
    HAND_IDLE,
    HAND_WAIT,
    HAND_OFFER
  } hand_state_t;

  prepare_state_t prepare_state_q;
  hand_state_t    hand_state_q;
  logic           frame_drained;
  logic [LANE_BITS-1:0] offer_lane;
  logic           offer_found;
  logic           offer_accept;
  logic [6:0]     prepared_q;
  logic [6:0]     handed_q;
  logic           read_pending_q;
  logic           read_gap_q;
  logic           read_for_hand_q;
  logic           hand_read;
  logic           prepare_read;
  logic [5:0]     prepare_index_q;
  logic [3:0]     multiply_step_q;
  logic [28:0]    prepare_src_x_q;
  logic [28:0]    prepare_src_y_q;
  logic [28:0]    prepare_step_x_q;
  logic [28:0]    prepare_step_y_q;
  logic [35:0]    x_span_q;
  logic [35:0]    y_span_q;
  logic [6:0]     x_count_q;
  logic [6:0]     y_count_q;

  // boxes prepared ahead of the lanes
  logic [5:0]     ahead_index_q [AHEAD];
  logic [8:0]     ahead_tx_first_q [AHEAD];
  logic [8:0]     ahead_tx_last_q [AHEAD];
  logic [8:0]     ahead_ty_first_q [AHEAD];
  logic [8:0]     ahead_ty_last_q [AHEAD];
  logic [AHEAD_BITS-1:0] ahead_read_q;
  logic [AHEAD_BITS-1:0] ahead_write_q;
  logic [AHEAD_BITS:0]   ahead_count_q;
  logic           ahead_push;
  logic [8:0]     box_tx_first;
  logic [8:0]     box_tx_last;
  logic [8:0]     box_ty_first;
  logic [8:0]     box_ty_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state_q   <= FRAME_IDLE;
      read_issued_q   <= '0;
      read_returned_q <= '0;
    end else if (frame_start) begin
      frame_state_q   <= FRAME_SORT;
      read_issued_q   <= '0;
      read_returned_q <= '0;
    end else begin
      case (frame_state_q)
        FRAME_SORT: begin
          if (box_rd_en) begin
            read_issued_q <= read_issued_q + 7'd1;
          end
          if (box_rd_valid) begin
            read_returned_q <= read_returned_q + 7'd1;
          end
          if (read_returned_q == box_total && !sort_compare && !sort_insert) begin
            frame_state_q <= FRAME_DISPATCH;
          end
        end
        FRAME_DISPATCH: begin
          if (handed_q == box_total) begin
            frame_state_q <= FRAME_DRAIN;
          end
        end
        FRAME_DRAIN: begin
          if (frame_drained) begin
            frame_state_q <= FRAME_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Share the read port, one read in flight, the hand-out first
  assign hand_read = frame_state_q == FRAME_DISPATCH && hand_state_q == HAND_IDLE
                     && ahead_count_q != '0 && !read_pending_q;
  assign prepare_read = frame_state_q == FRAME_DISPATCH && prepare_state_q == PREPARE_READ
                        && prepared_q != box_total && ahead_count_q != (AHEAD_BITS+1)'(AHEAD)
                        && !read_pending_q && !hand_read;

  assign box_rd_en = (frame_state_q == FRAME_SORT && read_issued_q != box_total && !read_gap_q) || hand_read || prepare_read;
  assign box_rd_index = frame_state_q == FRAME_SORT ? read_issued_q[5:0]
                      : hand_read ? ahead_index_q[ahead_read_q]
                      : sort_index_q[prepared_q[5:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      read_gap_q <= 1'b0;
    end else begin
      read_gap_q <= frame_state_q == FRAME_SORT && box_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      read_pending_q <= 1'b0;
    end else if (hand_read || prepare_read) begin
      read_pending_q <= 1'b1;
    end else if (box_rd_valid) begin
      read_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_read || prepare_read) begin
      read_for_hand_q <= hand_read;
    end
  end

  assign lanes_done = frame_state_q == FRAME_DONE;

  // Prepare the next box in sorted order and find its last sample, one bit
  // of the count a cycle
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      prepare_state_q <= PREPARE_READ;
      prepared_q      <= '0;
    end else begin
      case (prepare_state_q)
        PREPARE_READ: begin
          if (prepare_read) begin
            prepare_state_q <= PREPARE_WAIT;
          end
        end
        PREPARE_WAIT: begin
          if (box_rd_valid && !read_for_hand_q) begin
            prepare_state_q <= PREPARE_MULTIPLY;
          end
        end
        PREPARE_MULTIPLY: begin
          if (multiply_step_q == 4'd7) begin
            prepare_state_q <= PREPARE_PUSH;
          end
        end
        default: begin
          prepare_state_q <= PREPARE_READ;
          prepared_q      <= prepared_q + 7'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_read) begin
      prepare_index_q <= sort_index_q[prepared_q[5:0]];
    end
    if (prepare_state_q == PREPARE_WAIT && box_rd_valid && !read_for_hand_q) begin
      prepare_src_x_q  <= box_rd_data[28:0];
      prepare_src_y_q  <= box_rd_data[60:32];
      prepare_step_x_q <= box_rd_data[92:64];
      prepare_step_y_q <= box_rd_data[124:96];
      x_count_q        <= box_rd_data[134:128];
      y_count_q        <= box_rd_data[150:144];
      multiply_step_q  <= 4'd0;
      x_span_q         <= '0;
      y_span_q         <= '0;
    end else if (prepare_state_q == PREPARE_MULTIPLY && multiply_step_q != 4'd7) begin
      multiply_step_q <= multiply_step_q + 4'd1;
      x_count_q <= {x_count_q[5:0], 1'b0};
      y_count_q <= {y_count_q[5:0], 1'b0};
      x_span_q  <= {x_span_q[34:0], 1'b0} + (x_count_q[6] ? 36'(prepare_step_x_q) : 36'd0);
      y_span_q  <= {y_span_q[34:0], 1'b0} + (y_count_q[6] ? 36'(prepare_step_y_q) : 36'd0);
    end
  end

  // Queue the prepared boxes
  assign ahead_push = prepare_state_q == PREPARE_PUSH;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      ahead_read_q  <= '0;
      ahead_write_q <= '0;
      ahead_count_q <= '0;
    end else begin
      ahead_write_q <= ahead_write_q + AHEAD_BITS'(ahead_push);
      ahead_read_q  <= ahead_read_q + AHEAD_BITS'(offer_accept);
      ahead_count_q <= ahead_count_q + (AHEAD_BITS+1)'(ahead_push) - (AHEAD_BITS+1)'(offer_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_push) begin
      ahead_index_q[ahead_write_q]    <= prepare_index_q;
      ahead_tx_first_q[ahead_write_q] <= box_tx_first;
      ahead_tx_last_q[ahead_write_q]  <= box_tx_last;
      ahead_ty_first_q[ahead_write_q] <= box_ty_first;
      ahead_ty_last_q[ahead_write_q]  <= box_ty_last;
    end
  end

  // Hand the oldest prepared box to an idle lane
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      hand_state_q <= HAND_IDLE;
      handed_q     <= '0;
    end else begin
      case (hand_state_q)
        HAND_IDLE: begin
          if (hand_read) begin
            hand_state_q <= HAND_WAIT;
          end
        end
        HAND_WAIT: begin
          if (box_rd_valid && read_for_hand_q) begin
            hand_state_q <= HAND_OFFER;
          end
        end
        default: begin
          if (offer_accept) begin
            hand_state_q <= HAND_IDLE;
            handed_q     <= handed_q + 7'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (hand_state_q == HAND_WAIT && box_rd_valid && read_for_hand_q) begin
      box_src_x     <= box_rd_data[28:0];
      box_src_y     <= box_rd_data[60:32];
      box_step_x    <= box_rd_data[92:64];
      box_step_y    <= box_rd_data[124:96];
      box_width_m1  <= box_rd_data[134:128];
      box_height_m1 <= box_rd_data[150:144];
      box_index     <= ahead_index_q[ahead_read_q];
    end
  end

  // Work out the tile range of the box
  // Only the integer part of the last sample is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] x_end;
  logic [36:0] y_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] x_end_int;
  logic [12:0] y_end_int;
  logic [12:0] width_last;
  logic [12:0] height_last;
  logic [12:4] width_units;

  assign width_units = 9'(cfg_width - 10'd1);
  assign width_last  = {width_units[12:4], 4'hf};
  assign height_last = 13'(cfg_height - 14'd1);
  assign x_end = 37'(prepare_src_x_q) + 37'(x_span_q);
  assign y_end = 37'(prepare_src_y_q) + 37'(y_span_q);
  assign x_end_int = x_end[36:29] != '0 ? 13'h1fff : x_end[28:16];
  assign y_end_int = y_end[36:29] != '0 ? 13'h1fff : y_end[28:16];
  assign box_tx_first = prepare_src_x_q[28:16] < width_last ? prepare_src_x_q[28:20] : width_last[12:4];
  assign box_ty_first = prepare_src_y_q[28:16] < height_last ? prepare_src_y_q[28:20] : height_last[12:4];
  assign box_tx_last  = x_end_int < width_last ? 9'((x_end_int + 13'd1) >> 4) : width_last[12:4];
  assign box_ty_last  = y_end_int < height_last ? 9'((y_end_int + 13'd1) >> 4) : height_last[12:4];

  // Offer the box to the first lane that has stepped through its last one
  always_comb begin
    offer_found = 1'b0;
    offer_lane  = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (box_ready[l]) begin
        offer_found = 1'b1;
        offer_lane  = LANE_BITS'(l);
      end
    end
  end

  always_comb begin
    box_valid = '0;
    if (hand_state_q == HAND_OFFER && offer_found) begin
      box_valid[offer_lane] = 1'b1;
    end
  end

  assign offer_accept = box_valid != '0;

  // ---------------------------------------------------------------------------
  // Tile ranges of each lane's boxes, for the prefetch

  logic [8:0] current_tx_first_q [LANES];
  logic [8:0] current_tx_last_q [LANES];
  logic [8:0] current_ty_first_q [LANES];
  logic [8:0] current_ty_last_q [LANES];
  logic [LANES-1:0] requested_q;
  logic [8:0] last_ty0_q [LANES];
  logic [8:0] last_ty1_q [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (box_valid[l]) begin
        current_tx_first_q[l] <= ahead_tx_first_q[ahead_read_q];
        current_tx_last_q[l]  <= ahead_tx_last_q[ahead_read_q];
        current_ty_first_q[l] <= ahead_ty_first_q[ahead_read_q];
        current_ty_last_q[l]  <= ahead_ty_last_q[ahead_read_q];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile tags

  logic [8:0]        tag_x_q [SLOTS];
  logic [8:0]        tag_y_q [SLOTS];
  logic [SLOTS-1:0]  slot_valid_q;
  logic [SLOTS-1:0]  slot_filling_q;
  logic [SLOTS-1:0]  reserved_q [LANES];
  logic [4:0]        rows_left_q [SLOTS];
  logic [1:0]        done_q;
  logic [7:0]        done_slot_q;
  logic [1:0]        need_q [SLOTS];
  logic [1:0]        need_before_q [SLOTS];
  logic [1:0]        need [SLOTS];
  logic [1:0]        touch_need;
  logic [PAIRS-1:0]  older_q;
  logic              allocate;
  logic [1:0]        candidate_need_q;

  logic [SLOTS-1:0]  any_reserved;
  logic [SLOTS-1:0]  evictable;
  logic [SLOTS-1:0]  need_class [4];
  logic [SLOTS-1:0]  victim_pool;
  logic [SLOTS-1:0]  victim_onehot;
  logic [SLOTS-1:0]  victim_next;
  logic              victim_stale;
  logic [3:0]        victim;
  logic              victim_found;
  logic [SLOTS-1:0]  touch;

  // Rows of a tile row inside the frame, at most 16
  function automatic logic [4:0] tile_rows(logic [13:0] height, logic [8:0] tile_y);
    logic [13:0] below;
    below = height - {1'b0, tile_y, 4'd0};
    return below > 14'd16 ? 5'd16 : below[4:0];
  endfunction

  function automatic int pair_index(int i, int j);
    return i * (2 * SLOTS - 1 - i) / 2 + (j - i - 1);
  endfunction

  function automatic logic is_older(logic [PAIRS-1:0] order, int i, int j);
    if (i < j) begin
      return order[pair_index(i, j)];
    end
    return !order[pair_index(j, i)];
  endfunction

  always_comb begin
    any_reserved = '0;
    for (int l = 0; l < LANES; l++) begin
      any_reserved = any_reserved | reserved_q[l];
    end
  end

  // Never evict a reserved or filling tile
  assign evictable = ~slot_valid_q | (~slot_filling_q & ~any_reserved);
  // Rank the slots by how soon a lane needs them: 3 for a lane's current tile
  // rows, 2 for its next band, 1 for the first band of its next box
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      need[s] = need_q[s] > need_before_q[s] ? need_q[s] : need_before_q[s];
    end
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        need_class[c][s] = evictable[s] && slot_valid_q[s] && need[s] == 2'(c);
      end
    end
  end

  // Evict free slots first, then the least needed class, and let a prefetch
  // take only slots needed less than the tile it brings. The probe's need is
  // the one being latched while idle.
  always_comb begin
    victim_pool = ~slot_valid_q;
    for (int c = 0; c < 4; c++) begin
      if (victim_pool == '0 && (tag_state_q != TAG_IDLE || 2'(c) < candidate_need_q)) begin
        victim_pool = need_class[c];
      end
    end
  end

  // Take the least recently used slot of the pool
  always_comb begin
    victim_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      logic oldest;
      oldest = victim_pool[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          oldest = oldest & (!victim_pool[j] | is_older(older_q, i, j));
        end
      end
      victim_next[i] = oldest;
    end
  end

  // Register the choice. It holds in the next cycle unless that cycle follows
  // an allocation or a lookup, which change the slots it was chosen from.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_onehot <= '0;
      victim_stale  <= 1'b1;
    end else begin
      victim_onehot <= victim_next;
      victim_stale  <= allocate || tag_state_q == TAG_LOOK || frame_start;
    end
  end

  always_comb begin
    victim = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (victim_onehot[i]) begin
        victim = 4'(i);
      end
    end
  end

  assign victim_found = victim_onehot != '0 && !victim_stale;

  // ---------------------------------------------------------------------------
  // Reservation requests

  logic [LANE_BITS-1:0] request_lane_q;
  logic [LANE_BITS-1:0] request_turn_q;
  logic [35:0]          request_coords_q;
  logic                 request_release_q;
  logic [3:0]           position_slot_q [4];
  logic [3:0]           position_open_q;
  logic [LANE_BITS-1:0] pick_lane;
  logic                 pick_found;
  logic [8:0]           position_x [4];
  logic [8:0]           position_y [4];
  logic [3:0]           position_unique;
  logic [SLOTS-1:0]     position_hit [4];
  logic [1:0]           open_position;
  logic                 open_found;
  logic [8:0]           allocate_x;
  logic [8:0]           allocate_y;
  logic [4:0]           allocate_rows;
  logic [4:0]           rows_top_q;
  logic [4:0]           rows_bottom_q;
  logic [4:0]           probe_rows_q;
  logic                 probe_valid;
  logic [8:0]           probe_x;
  logic [8:0]           probe_y;
  logic                 probe_take;
  logic [8:0]           probe_x_q;
  logic [8:0]           probe_y_q;
  logic [SLOTS-1:0]     probe_hit;
  logic [1:0]           probe_need;
  logic                 candidate_valid_q;
  logic [8:0]           candidate_x_q;
  logic [8:0]           candidate_y_q;
  logic                 candidate_last_q;
  logic [1:0]           candidate_age_q;
  logic                 segment_valid_q;
  logic [8:0]           segment_row_q;
  logic [8:0]           segment_first_q;
  logic [8:0]           segment_last_q;
  logic [1:0]           segment_need_q;
  logic                 scan_move;
  logic [1:0]           probe_need_q;
  logic [3:0]           position_found;
  logic [3:0]           position_ready;
  logic [3:0]           look_slot [4];
  logic                 look_done;
  logic                 request_take;

  // Pick the next requesting lane in turn
  always_comb begin
    pick_found = 1'b0;
    pick_lane  = '0;
    for (int t = 0; t < LANES; t++) begin
      if (request_turn_q == LANE_BITS'(t)) begin
        for (int k = LANES - 1; k >= 0; k--) begin
          if (tile_request[(t + k) % LANES]) begin
            pick_found = 1'b1;
            pick_lane  = LANE_BITS'((t + k) % LANES);
          end
        end
      end
    end
  end

  assign position_x[0] = request_coords_q[8:0];
  assign position_x[1] = request_coords_q[17:9];
  assign position_x[2] = request_coords_q[8:0];
  assign position_x[3] = request_coords_q[17:9];
  assign position_y[0] = request_coords_q[26:18];
  assign position_y[1] = request_coords_q[26:18];
  assign position_y[2] = request_coords_q[35:27];
  assign position_y[3] = request_coords_q[35:27];
  assign position_unique[0] = 1'b1;
  assign position_unique[1] = position_x[1] != position_x[0];
  assign position_unique[2] = position_y[2] != position_y[0];
  assign position_unique[3] = position_unique[1] && position_unique[2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        position_hit[p][s] = slot_valid_q[s] && tag_x_q[s] == position_x[p] && tag_y_q[s] == position_y[p];
      end
    end
  end

  // Encode the hit of each position
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      position_found[p] = position_hit[p] != '0;
      position_ready[p] = (position_hit[p] & tile_resident) != '0;
      look_slot[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        look_slot[p] = look_slot[p] | (position_hit[p][s] ? 4'(s) : 4'd0);
      end
    end
  end

  always_comb begin
    open_found    = 1'b0;
    open_position = '0;
    for (int p = 3; p >= 0; p--) begin
      if (position_open_q[p]) begin
        open_found    = 1'b1;
        open_position = 2'(p);
      end
    end
  end

  assign allocate = (tag_state_q == TAG_ALLOCATE && open_found && victim_found && fill_tile_ready)
                    || (tag_state_q == TAG_PROBE && probe_hit == '0 && victim_found && fill_tile_ready);
  assign allocate_x = tag_state_q == TAG_PROBE ? probe_x_q : position_x[open_position];
  assign allocate_y = tag_state_q == TAG_PROBE ? probe_y_q : position_y[open_position];
  assign allocate_rows = tag_state_q == TAG_PROBE ? probe_rows_q
                       : open_position[1] ? rows_bottom_q
                       : rows_top_q;

  assign fill_tile_valid = allocate;
  assign fill_tile_x     = allocate_x;
  assign fill_tile_y     = allocate_y;
  assign fill_tile_slot  = victim;

  // Answer at once when every tile hits, and take the next request behind it
  assign look_done = tag_state_q == TAG_LOOK && (request_release_q || (position_unique & ~position_found) == 4'd0);
  assign request_take = pick_found && (tag_state_q == TAG_IDLE || look_done);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      tag_state_q    <= TAG_IDLE;
      request_turn_q <= '0;
    end else begin
      if (request_take) begin
        request_turn_q <= int'(pick_lane) == LANES - 1 ? '0 : pick_lane + 1'b1;
      end
      case (tag_state_q)
        TAG_IDLE: begin
          if (pick_found) begin
            tag_state_q <= TAG_LOOK;
          end else if (probe_take) begin
            tag_state_q <= TAG_PROBE;
          end
        end
        TAG_LOOK: begin
          if (!look_done) begin
            tag_state_q <= TAG_ALLOCATE;
          end else if (!pick_found) begin
            tag_state_q <= TAG_IDLE;
          end
        end
        TAG_ALLOCATE: begin
          if (!open_found) begin
            tag_state_q <= TAG_RESPOND;
          end
        end
        TAG_RESPOND: begin
          tag_state_q <= TAG_IDLE;
        end
        default: begin
          tag_state_q <= TAG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_lane_q    <= pick_lane;
      request_coords_q  <= tile_coords[pick_lane*36 +: 36];
      request_release_q <= tile_release[pick_lane];
    end
    if (tag_state_q == TAG_IDLE) begin
      probe_x_q    <= candidate_x_q;
      probe_y_q    <= candidate_y_q;
      probe_rows_q <= tile_rows(cfg_height, candidate_y_q);
      probe_need_q <= candidate_need_q;
      for (int k = 0; k < SLOTS; k++) begin
        probe_hit[k] <= slot_valid_q[k] && tag_x_q[k] == candidate_x_q && tag_y_q[k] == candidate_y_q;
      end
    end
  end

  // Count the rows of both tile rows of the request ahead of any allocation
  always_ff @(posedge clk) begin
    if (tag_state_q == TAG_LOOK) begin
      rows_top_q    <= tile_rows(cfg_height, position_y[0]);
      rows_bottom_q <= tile_rows(cfg_height, position_y[2]);
    end
  end

  // Resolve each distinct tile of the request
  always_ff @(posedge clk) begin
    if (tag_state_q == TAG_LOOK) begin
      for (int p = 0; p < 4; p++) begin
        position_open_q[p] <= position_unique[p] && !position_found[p] && !request_release_q;
        position_slot_q[p] <= look_slot[p];
      end
    end else if (tag_state_q == TAG_ALLOCATE && allocate) begin
      position_open_q[open_position] <= 1'b0;
      position_slot_q[open_position] <= victim;
    end
  end

  // Send the slots of all four positions
  logic [3:0] answer_slot [4];
  logic [3:0] slot_right;
  logic [3:0] slot_below;
  logic [3:0] slot_diagonal;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      answer_slot[p] = tag_state_q == TAG_LOOK ? look_slot[p] : position_slot_q[p];
    end
  end

  assign slot_right    = position_unique[1] ? answer_slot[1] : answer_slot[0];
  assign slot_below    = position_unique[2] ? answer_slot[2] : answer_slot[0];
  assign slot_diagonal = position_unique[3] ? answer_slot[3]
                       : position_unique[1] ? answer_slot[1]
                       : position_unique[2] ? answer_slot[2]
                       : answer_slot[0];

  assign tile_slots = {slot_diagonal, slot_below, slot_right, answer_slot[0]};
  assign tile_ready = tag_state_q == TAG_LOOK && (position_unique & ~position_ready) == 4'd0;

  always_comb begin
    tile_response = '0;
    if (look_done || tag_state_q == TAG_RESPOND) begin
      tile_response[request_lane_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      requested_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (box_valid[l]) begin
          requested_q[l] <= 1'b0;
        end else if (tile_response[l] && !request_release_q) begin
          requested_q[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_response != '0 && !request_release_q) begin
      last_ty0_q[request_lane_q] <= position_y[0];
      last_ty1_q[request_lane_q] <= position_y[2];
    end
  end

  // ---------------------------------------------------------------------------
  // Update the tags

  assign touch_need = tag_state_q == TAG_PROBE ? probe_need_q : 2'd3;

  always_comb begin
    touch = '0;
    if (tag_state_q == TAG_LOOK && !request_release_q) begin
      for (int p = 0; p < 4; p++) begin
        touch = touch | position_hit[p];
      end
    end
    if (tag_state_q == TAG_PROBE) begin
      touch = touch | probe_hit;
    end
    if (allocate) begin
      touch = touch | victim_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      slot_valid_q   <= '0;
      slot_filling_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        reserved_q[l] <= '0;
      end
    end else begin
      if (allocate) begin
        slot_valid_q   <= slot_valid_q | victim_onehot;
        slot_filling_q <= slot_filling_q | victim_onehot;
      end
      for (int s = 0; s < SLOTS; s++) begin
        logic [4:0] done;
        done = 5'(done_q[0] && done_slot_q[3:0] == 4'(s)) + 5'(done_q[1] && done_slot_q[7:4] == 4'(s));
        if (slot_filling_q[s] && done != 5'd0 && rows_left_q[s] == done) begin
          slot_filling_q[s] <= 1'b0;
        end
      end
      if (tag_state_q == TAG_LOOK) begin
        reserved_q[request_lane_q] <= touch;
      end
      if (tag_state_q == TAG_ALLOCATE && allocate) begin
        reserved_q[request_lane_q][victim] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [4:0] done;
      done = 5'(done_q[0] && done_slot_q[3:0] == 4'(s)) + 5'(done_q[1] && done_slot_q[7:4] == 4'(s));
      if (allocate && victim_onehot[s]) begin
        tag_x_q[s]     <= allocate_x;
        tag_y_q[s]     <= allocate_y;
        rows_left_q[s] <= allocate_rows;
      end else begin
        rows_left_q[s] <= rows_left_q[s] - done;
      end
    end
  end

  assign tile_resident = slot_valid_q & ~slot_filling_q;

  // Register the rows written, which reach every slot's count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 2'b00;
    end else begin
      done_q <= row_done;
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q <= row_done_slot;
  end
  assign tile_wanted   = any_reserved;

  // Move every touched slot to the most recent end of the order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '1;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          if (touch[i] && !touch[j]) begin
            older_q[pair_index(i, j)] <= 1'b0;
          end else if (!touch[i] && touch[j]) begin
            older_q[pair_index(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch the band ahead of each lane, and the first band of as many
  // prepared boxes as there are lanes in the last band of their box

  logic [SCAN_BITS-1:0] scan_unit_q;
  logic [1:0]           scan_segment_q;
  logic [1:0]           scan_offset_q;
  logic                 segment_valid;
  logic [8:0]           segment_row;
  logic [8:0]           segment_first;
  logic [8:0]           segment_last;
  logic                 segment_end;
  logic                 scan_wrap;
  logic [AHEAD-1:0]     view_valid_q;
  logic [8:0]           view_tx_first_q [AHEAD];
  logic [8:0]           view_tx_last_q [AHEAD];
  logic [8:0]           view_ty_first_q [AHEAD];
  logic [8:0]           view_ty_last_q [AHEAD];

  // Register which prepared boxes to prefetch, as many as lanes are in their
  // last band, in order. This changes slowly and only steers the prefetch.
  always_ff @(posedge clk) begin
    logic [LANE_BITS:0] count;
    count = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [8:0] bottom;
      bottom = requested_q[l] ? last_ty1_q[l] : current_ty_first_q[l];
      count = count + (LANE_BITS+1)'(!gen_active[l] || bottom >= current_ty_last_q[l]);
    end
    for (int k = 0; k < AHEAD; k++) begin
      view_valid_q[k]    <= (AHEAD_BITS+1)'(k) < ahead_count_q && (LANE_BITS+1)'(k) < count;
      view_tx_first_q[k] <= ahead_tx_first_q[ahead_read_q + AHEAD_BITS'(k)];
      view_tx_last_q[k]  <= ahead_tx_last_q[ahead_read_q + AHEAD_BITS'(k)];
      view_ty_first_q[k] <= ahead_ty_first_q[ahead_read_q + AHEAD_BITS'(k)];
      view_ty_last_q[k]  <= ahead_ty_last_q[ahead_read_q + AHEAD_BITS'(k)];
    end
  end

  // Probe at most four columns of a segment, its first ones; the two-bit
  // offset ends the segment after four
  always_comb begin
    logic [8:0] band_top;
    logic [8:0] band_bottom;
    segment_valid = 1'b0;
    probe_need    = 2'd3;
    segment_row   = '0;
    segment_first = '0;
    segment_last  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (scan_unit_q == SCAN_BITS'(l)) begin
        band_top      = requested_q[l] ? last_ty0_q[l] : current_ty_first_q[l];
        band_bottom   = requested_q[l] ? last_ty1_q[l] : current_ty_first_q[l];
        segment_first = current_tx_first_q[l];
        segment_last  = current_tx_last_q[l];
        case (scan_segment_q)
          2'd0: begin
            segment_valid = gen_active[l];
            segment_row   = band_top;
          end
          2'd1: begin
            segment_valid = gen_active[l] && band_bottom != band_top;
            segment_row   = band_bottom;
          end
          default: begin
            segment_valid = gen_active[l] && band_bottom < current_ty_last_q[l];
            segment_row   = band_bottom + 9'd1;
            probe_need    = 2'd2;
          end
        endcase
      end
    end
    for (int k = 0; k < AHEAD; k++) begin
      if (scan_unit_q == SCAN_BITS'(LANES + k)) begin
        segment_first = view_tx_first_q[k];
        segment_last  = view_tx_last_q[k];
        segment_row   = view_ty_first_q[k] + 9'(scan_segment_q);
        probe_need    = 2'd1;
        segment_valid = view_valid_q[k] && scan_segment_q != 2'd2 && segment_row <= view_ty_last_q[k];
      end
    end
  end

  // Register the segment, then the candidate in it. After each move of the
  // cursor the candidate is two cycles old, so the scan waits for it.
  always_ff @(posedge clk) begin
    segment_valid_q <= segment_valid && frame_state_q != FRAME_IDLE && frame_state_q != FRAME_DONE;
    segment_row_q   <= segment_row;
    segment_first_q <= segment_first;
    segment_last_q  <= segment_last;
    segment_need_q  <= probe_need;
  end

  assign probe_x = segment_first_q + 9'(scan_offset_q);
  assign probe_y = segment_row_q;
  assign probe_valid = segment_valid_q && probe_x <= segment_last_q;

  // Register the candidate
  always_ff @(posedge clk) begin
    candidate_valid_q <= probe_valid;
    candidate_x_q     <= probe_x;
    candidate_y_q     <= probe_y;
    candidate_need_q  <= segment_need_q;
    candidate_last_q  <= scan_offset_q == 2'd3 || probe_x == segment_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      candidate_age_q <= 2'b11;
    end else begin
      candidate_age_q <= {candidate_age_q[0], scan_move};
    end
  end

  assign probe_take  = tag_state_q == TAG_IDLE && !pick_found && candidate_valid_q && candidate_age_q == 2'b00;
  assign scan_move   = candidate_age_q == 2'b00 && (!candidate_valid_q || probe_take);
  assign segment_end = candidate_age_q == 2'b00 && (!candidate_valid_q || (probe_take && candidate_last_q));
  assign scan_wrap   = segment_end && scan_segment_q == 2'd2 && scan_unit_q == SCAN_BITS'(SCANS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      scan_unit_q    <= '0;
      scan_segment_q <= '0;
      scan_offset_q  <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        need_q[k]        <= 2'd0;
        need_before_q[k] <= 2'd0;
      end
    end else begin
      if (segment_end) begin
        scan_offset_q <= '0;
        if (scan_segment_q == 2'd2) begin
          scan_segment_q <= '0;
          scan_unit_q    <= scan_unit_q == SCAN_BITS'(SCANS - 1) ? '0 : scan_unit_q + 1'b1;
        end else begin
          scan_segment_q <= scan_segment_q + 2'd1;
        end
      end else if (probe_take) begin
        scan_offset_q <= scan_offset_q + 2'd1;
      end
      for (int k = 0; k < SLOTS; k++) begin
        logic [1:0] raised;
        raised = touch[k] && touch_need > need_q[k] ? touch_need : need_q[k];
        if (allocate && victim_onehot[k]) begin
          raised = touch_need;
        end
        if (scan_wrap) begin
          need_before_q[k] <= raised;
          need_q[k]        <= 2'd0;
        end else begin
          need_q[k] <= raised;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Finish once every lane and the fill are quiet

  assign frame_drained = lane_busy == '0 && fill_idle && tag_state_q == TAG_IDLE && tile_request == '0;

endmodule
