// Tile fill

module crf_fill (
  input  logic          clk,
  input  logic          rst_n,

  // frame geometry
  input  logic [39:4]   cfg_base,
  input  logic [13:0]   cfg_height,
  input  logic [23:4]   cfg_stride,

  // tiles to fetch
  input  logic          tile_valid,
  output logic          tile_ready,
  input  logic [8:0]    tile_x,
  input  logic [8:0]    tile_y,
  input  logic [3:0]    tile_slot,

  // tile rows written, one port for each row parity
  output logic [1:0]    row_done,
  output logic [7:0]    row_done_slot,

  // lane state
  input  logic [15:0]   busy_slots,
  input  logic [15:0]   wanted_slots,
  input  logic          lane_waiting,

  // bank writes
  output logic          fill_urgent,
  output logic [7:0]    fill_request,
  output logic [63:0]   fill_addr,
  output logic [383:0]  fill_data,
  input  logic [7:0]    fill_grant,

  output logic          idle,

  // AXI4 read master
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [127:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,

  output logic          evt_axi_error,
  output logic          evt_stray_beat
);

  localparam int TILE_DEPTH = 8;
  localparam int BURSTS = 16;
  localparam int ROW_DEPTH = 2;
  localparam int GATHER = 16;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_MULTIPLY,
    RUN_ISSUE
  } run_state_t;

  // ---------------------------------------------------------------------------
  // Tile request queue, kept in arrival order without gaps

  logic [8:0]            tile_x_q [TILE_DEPTH];
  logic [8:0]            tile_y_q [TILE_DEPTH];
  logic [3:0]            tile_slot_q [TILE_DEPTH];
  logic [3:0]            tile_count_q;
  logic                  tile_push;
  logic [TILE_DEPTH-1:0] tile_taken_q;
  logic [2:0]            tile_gap_q [TILE_DEPTH];
  logic [3:0]            tile_drop_q;

  assign tile_ready = tile_count_q != 4'(TILE_DEPTH);
  assign tile_push  = tile_valid && tile_ready;

  // Close the gaps left by the tiles of a run and append the new tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count_q <= '0;
    end else begin
      tile_count_q <= tile_count_q + 4'(tile_push) - tile_drop_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < TILE_DEPTH; p++) begin
      for (int e = p; e < TILE_DEPTH; e++) begin
        if (!tile_taken_q[e] && tile_gap_q[e] == 3'(e - p)) begin
          tile_x_q[p]    <= tile_x_q[e];
          tile_y_q[p]    <= tile_y_q[e];
          tile_slot_q[p] <= tile_slot_q[e];
        end
      end
    end
    if (tile_push) begin
      tile_x_q[3'(tile_count_q - tile_drop_q)]    <= tile_x;
      tile_y_q[3'(tile_count_q - tile_drop_q)]    <= tile_y;
      tile_slot_q[3'(tile_count_q - tile_drop_q)] <= tile_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Form a run of adjacent tiles of one tile row

  run_state_t  run_state_q;
  logic [3:0]  multiply_step_q;
  logic [35:0] product_q;
  logic [8:0]  run_y_q;
  logic [8:0]  near_x_q [7];
  logic [6:0]  near_ok_q;
  logic [8:0]  multiplier_q;
  logic [8:0]  run_x_q;
  logic [1:0]  run_last_q;
  logic [15:0] run_slots_q;
  logic [4:0]  run_rows_q;
  logic [3:0]  run_row_q;
  logic [35:0] row_addr_q;
  logic        run_second_q;
  logic [2:0]  run_head;
  logic [1:0]  run_extra;
  logic [8:0]  run_first;
  logic [1:0]  gather_extra;
  logic [8:0]  gather_first;
  logic [TILE_DEPTH-1:0] gather_members;
  logic [15:0] gather_slots;
  logic [4:0]  gather_q;
  logic [4:0]  burst_count_q;
  logic [TILE_DEPTH-1:0] run_members;
  logic        run_capture;
  logic [35:0] run_start;
  logic [15:0] run_slots;
  logic [13:0] rows_below;
  logic [4:0]  run_rows;

  // Start with the oldest tile that a lane has reserved, else the oldest tile
  always_comb begin
    run_head = '0;
    for (int e = TILE_DEPTH - 1; e >= 0; e--) begin
      if (4'(e) < tile_count_q && wanted_slots[tile_slot_q[e]]) begin
        run_head = 3'(e);
      end
    end
  end

  // Gather the queued tiles on both sides of the head in its tile row. The
  // result is registered, which is safe because queued tiles move only when a
  // run is taken.
  always_comb begin
    logic [2:0] left_found;
    logic [2:0] right_found;
    logic [3:0] near_slot [7];
    logic [TILE_DEPTH-1:0] near_entry [7];
    logic [1:0] left;
    logic [1:0] right;
    for (int d = 0; d < 7; d++) begin
      near_slot[d]  = '0;
      near_entry[d] = '0;
      for (int e = 0; e < TILE_DEPTH; e++) begin
        if (4'(e) < tile_count_q && tile_y_q[e] == run_y_q && tile_x_q[e] == near_x_q[d] && near_ok_q[d]) begin
          near_slot[d]  = tile_slot_q[e];
          near_entry[d] = near_entry[d] | (TILE_DEPTH'(1) << e);
        end
      end
    end
    for (int d = 0; d < 3; d++) begin
      left_found[d] = near_entry[2 - d] != '0;
      right_found[d]  = near_entry[4 + d] != '0;
    end
    left  = left_found[0] ? (left_found[1] ? (left_found[2] ? 2'd3 : 2'd2) : 2'd1) : 2'd0;
    right = right_found[0] ? (right_found[1] ? (right_found[2] ? 2'd3 : 2'd2) : 2'd1) : 2'd0;
    if (right > 2'd3 - left) begin
      right = 2'd3 - left;
    end
    gather_extra   = left + right;
    gather_first   = run_x_q - 9'(left);
    gather_members = '0;
    gather_slots   = '0;
    for (int k = 0; k < 4; k++) begin
      if (2'(k) <= gather_extra) begin
        gather_slots[k*4 +: 4] = near_slot[3 - int'(left) + k];
        gather_members = gather_members | near_entry[3 - int'(left) + k];
      end
    end
  end

  always_ff @(posedge clk) begin
    run_extra   <= gather_extra;
    run_first   <= gather_first;
    run_members <= gather_members;
    run_slots   <= gather_slots;
  end

  // Take the run once a burst can go out and the run is whole or has waited
  // long enough, so that tiles allocated a few cycles apart share bursts
  assign run_capture = run_state_q == RUN_MULTIPLY && multiply_step_q == 4'd9 && burst_count_q != 5'(BURSTS)
                       && (run_extra == 2'd3 || gather_q == 5'(GATHER));

  // Drop the run's tiles from the queue a cycle after the capture, with the
  // count of dropped tiles below each entry ready in registers. The queue is
  // not read again until the run has issued its first burst.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_taken_q <= '0;
      tile_drop_q  <= '0;
      for (int e = 0; e < TILE_DEPTH; e++) begin
        tile_gap_q[e] <= '0;
      end
    end else begin
      logic [TILE_DEPTH-1:0] taken;
      logic [3:0]            below;
      taken = run_capture ? run_members : '0;
      below = '0;
      for (int e = 0; e < TILE_DEPTH; e++) begin
        tile_gap_q[e] <= below[2:0];
        below = below + 4'(taken[e]);
      end
      tile_taken_q <= taken;
      tile_drop_q  <= below;
    end
  end

  always_ff @(posedge clk) begin
    if (run_state_q != RUN_MULTIPLY) begin
      gather_q <= '0;
    end else if (gather_q != 5'(GATHER)) begin
      gather_q <= gather_q + 5'd1;
    end
  end

  assign run_start  = cfg_base + product_q + 36'(run_first) * 36'd3;
  assign rows_below = cfg_height - {1'b0, run_y_q, 4'd0};
  assign run_rows   = rows_below > 14'd16 ? 5'd16 : rows_below[4:0];

  // ---------------------------------------------------------------------------
  // Issue one burst for each source row, split at 4 KB

  logic [35:0] burst_addr_q;
  logic [3:0]  burst_len_q;
  logic        burst_valid_q;
  logic [3:0]  row_beats_m1;
  logic [8:0]  page_left;
  logic        row_split_q;
  logic [3:0]  first_len_q;
  logic [3:0]  second_len_q;
  logic [35:0] second_addr_q;
  logic [35:0] next_row_q;
  logic        row_settled_q;
  logic [3:0]  issue_len;
  logic [35:0] issue_addr;
  logic        issue;
  logic        issue_row_end;
  logic        burst_pop;
  logic        row_pop;

  // Work out the bursts of the row from registers. A row's address settles a
  // cycle before its first burst, and bursts go out at most every other cycle.
  assign row_beats_m1 = 4'd3 * (4'(run_last_q) + 4'd1) - 4'd1;
  assign page_left    = 9'd256 - 9'(row_addr_q[7:0]);

  always_ff @(posedge clk) begin
    row_split_q   <= 9'(row_beats_m1) >= page_left;
    first_len_q   <= 4'(page_left - 9'd1);
    second_len_q  <= 4'(9'(row_beats_m1) - page_left);
    second_addr_q <= row_addr_q + 36'(page_left);
    next_row_q    <= row_addr_q + 36'(cfg_stride);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_settled_q <= 1'b0;
    end else begin
      row_settled_q <= !run_capture && !(issue && issue_row_end);
    end
  end

  assign issue_addr    = run_second_q ? second_addr_q : row_addr_q;
  assign issue_len     = run_second_q ? second_len_q : row_split_q ? first_len_q : row_beats_m1;
  assign issue_row_end = run_second_q || !row_split_q;

  // Issue only into an empty address register, so that arready, which comes
  // late from the interconnect, drives no more than that register
  assign issue = run_state_q == RUN_ISSUE && row_settled_q && !burst_valid_q && burst_count_q != 5'(BURSTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state_q <= RUN_IDLE;
    end else begin
      case (run_state_q)
        RUN_IDLE: begin
          if (tile_count_q != 4'd0) begin
            run_state_q <= RUN_MULTIPLY;
          end
        end
        RUN_MULTIPLY: begin
          if (run_capture) begin
            run_state_q <= RUN_ISSUE;
          end
        end
        default: begin
          if (issue && issue_row_end && 5'(run_row_q) + 5'd1 == run_rows_q) begin
            run_state_q <= RUN_IDLE;
          end
        end
      endcase
    end
  end

  // Multiply the tile row by sixteen strides, one bit a cycle
  always_ff @(posedge clk) begin
    case (run_state_q)
      RUN_IDLE: begin
        multiply_step_q <= 4'd0;
        product_q       <= '0;
        run_y_q         <= tile_y_q[run_head];
        multiplier_q    <= tile_y_q[run_head];
        run_x_q         <= tile_x_q[run_head];
        // Keep the neighbours inside the tile row, since the column wraps at 511
        for (int d = 0; d < 7; d++) begin
          near_x_q[d]  <= tile_x_q[run_head] + 9'(d) - 9'd3;
          near_ok_q[d] <= (d >= 3 || tile_x_q[run_head] >= 9'(3 - d))
                          && (d <= 3 || 10'(tile_x_q[run_head]) + 10'(d) <= 10'd514);
        end
      end
      RUN_MULTIPLY: begin
        if (multiply_step_q != 4'd9) begin
          multiply_step_q <= multiply_step_q + 4'd1;
          multiplier_q <= {multiplier_q[7:0], 1'b0};
          product_q    <= {product_q[34:0], 1'b0} + (multiplier_q[8] ? 36'({cfg_stride, 4'd0}) : 36'd0);
        end
        run_last_q   <= run_extra;
        run_slots_q  <= run_slots;
        run_rows_q   <= run_rows;
        run_row_q    <= 4'd0;
        row_addr_q   <= run_start;
        run_second_q <= 1'b0;
      end
      default: begin
        if (issue) begin
          if (issue_row_end) begin
            run_row_q    <= run_row_q + 4'd1;
            row_addr_q   <= next_row_q;
            run_second_q <= 1'b0;
          end else begin
            run_second_q <= 1'b1;
          end
        end
      end
    endcase
  end

  // Drive the address channel from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid_q <= 1'b0;
    end else if (issue) begin
      burst_valid_q <= 1'b1;
    end else if (m_axi_arready) begin
      burst_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      burst_addr_q <= issue_addr;
      burst_len_q  <= issue_len;
    end
  end

  // Hold arvalid low from the moment the core reset is asserted
  assign m_axi_arvalid = burst_valid_q & rst_n;
  assign m_axi_araddr  = {burst_addr_q, 4'd0};
  assign m_axi_arlen   = {4'd0, burst_len_q};
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'd1;

  // ---------------------------------------------------------------------------
  // Bursts and rows outstanding

  logic [3:0]  burst_len_mem_q [BURSTS];
  logic [3:0]  burst_read_q;
  logic [3:0]  burst_write_q;
  logic [1:0]  row_last_mem_q [BURSTS];
  logic [15:0] row_slots_mem_q [BURSTS];
  logic [3:0]  row_index_mem_q [BURSTS];
  logic [3:0]  row_read_q;
  logic [3:0]  row_write_q;
  logic [4:0]  row_count_q;
  logic        row_push;

  assign row_push = issue && !run_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_read_q  <= '0;
      burst_write_q <= '0;
      burst_count_q <= '0;
      row_read_q    <= '0;
      row_write_q   <= '0;
      row_count_q   <= '0;
    end else begin
      burst_write_q <= burst_write_q + 4'(issue);
      burst_read_q  <= burst_read_q + 4'(burst_pop);
      burst_count_q <= burst_count_q + 5'(issue) - 5'(burst_pop);
      row_write_q   <= row_write_q + 4'(row_push);
      row_read_q    <= row_read_q + 4'(row_pop);
      row_count_q   <= row_count_q + 5'(row_push) - 5'(row_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      burst_len_mem_q[burst_write_q] <= issue_len;
    end
    if (row_push) begin
      row_last_mem_q[row_write_q]  <= run_last_q;
      row_slots_mem_q[row_write_q] <= run_slots_q;
      row_index_mem_q[row_write_q] <= run_row_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Take the read beats

  logic         beat;
  logic         stray;
  logic         beat_last;
  logic [3:0]   beat_count_q;
  logic [1:0]   beat_tile_q;
  logic [1:0]   beat_phase_q;
  logic [255:0] beat_data_q;
  logic         ready_q;
  logic         tile_row_push;
  logic         tile_row_parity;

  assign beat      = m_axi_rvalid && ready_q;
  assign stray     = burst_count_q == 5'(burst_valid_q);
  assign beat_last = beat_count_q == burst_len_mem_q[burst_read_q];
  assign burst_pop = beat && !stray && beat_last;
  assign tile_row_push   = beat && !stray && beat_phase_q == 2'd2;
  assign tile_row_parity = row_index_mem_q[row_read_q][0];
  assign row_pop = tile_row_push && beat_tile_q == row_last_mem_q[row_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q   <= '0;
      beat_tile_q    <= '0;
      beat_phase_q   <= '0;
      evt_axi_error  <= 1'b0;
      evt_stray_beat <= 1'b0;
    end else begin
      evt_axi_error  <= beat && !stray && (m_axi_rresp != 2'd0 || m_axi_rlast != beat_last);
      evt_stray_beat <= beat && stray;
      if (beat && !stray) begin
        beat_count_q <= beat_last ? 4'd0 : beat_count_q + 4'd1;
        beat_phase_q <= beat_phase_q == 2'd2 ? 2'd0 : beat_phase_q + 2'd1;
        if (beat_phase_q == 2'd2) begin
          beat_tile_q <= row_pop ? 2'd0 : beat_tile_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat && !stray && beat_phase_q == 2'd0) begin
      beat_data_q[127:0] <= m_axi_rdata;
    end
    if (beat && !stray && beat_phase_q == 2'd1) begin
      beat_data_q[255:128] <= m_axi_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile row buffer, one queue for each row parity

  logic [383:0] rows_data_q [2][ROW_DEPTH];
  logic [3:0]   rows_slot_q [2][ROW_DEPTH];
  logic [2:0]   rows_word_q [2][ROW_DEPTH];
  logic [7:0]   rows_pending_q [2];
  logic [1:0]   rows_count_q [2];
  logic         rows_read_q [2];
  logic         rows_write_q [2];
  logic [1:0]   rows_pop;
  logic [1:0]   rows_push;
  logic [1:0]   head_ready;
  logic [7:0]   written;

  assign rows_push = {tile_row_push && tile_row_parity, tile_row_push && !tile_row_parity};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [3:0] slot;
      slot = rows_slot_q[p][rows_read_q[p]];
      head_ready[p] = rows_count_q[p] != 2'd0 && !busy_slots[slot];
      for (int j = 0; j < 4; j++) begin
        logic upper;
        upper = !rows_pending_q[p][j];
        fill_request[p*4 + j] = head_ready[p] && (rows_pending_q[p][j] || rows_pending_q[p][j + 4]);
        fill_addr[(p*4 + j)*8 +: 8] = {slot, rows_word_q[p][rows_read_q[p]], upper};
        fill_data[(p*4 + j)*48 +: 48] = rows_data_q[p][rows_read_q[p]][(j + 4*int'(upper))*48 +: 48];
        written[p*4 + j] = upper;
      end
    end
  end

  // Retire the head once its last words are written
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rows_pop[p] = head_ready[p]
                    && ((rows_pending_q[p][3:0] | rows_pending_q[p][7:4]) & ~fill_grant[p*4 +: 4]) == 4'd0
                    && (rows_pending_q[p][3:0] & rows_pending_q[p][7:4]) == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        rows_count_q[p]   <= '0;
        rows_read_q[p]    <= 1'b0;
        rows_write_q[p]   <= 1'b0;
        rows_pending_q[p] <= 8'hff;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        rows_count_q[p] <= rows_count_q[p] + 2'(rows_push[p]) - 2'(rows_pop[p]);
        rows_write_q[p] <= rows_write_q[p] ^ rows_push[p];
        rows_read_q[p]  <= rows_read_q[p] ^ rows_pop[p];
        if (rows_pop[p]) begin
          rows_pending_q[p] <= 8'hff;
        end else begin
          for (int j = 0; j < 4; j++) begin
            if (fill_grant[p*4 + j]) begin
              if (written[p*4 + j]) begin
                rows_pending_q[p][j + 4] <= 1'b0;
              end else begin
                rows_pending_q[p][j] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rows_push[p]) begin
        rows_data_q[p][rows_write_q[p]] <= {m_axi_rdata, beat_data_q};
        rows_slot_q[p][rows_write_q[p]] <= row_slots_mem_q[row_read_q][beat_tile_q*4 +: 4];
        rows_word_q[p][rows_write_q[p]] <= row_index_mem_q[row_read_q][3:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 2'b00;
    end else begin
      row_done <= rows_pop;
    end
  end

  always_ff @(posedge clk) begin
    row_done_slot <= {rows_slot_q[1][rows_read_q[1]], rows_slot_q[0][rows_read_q[0]]};
  end

  // Hold the read data while a full tile row might not fit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rows_count_q[0] + 2'(rows_push[0]) < 2'(ROW_DEPTH)
                 && rows_count_q[1] + 2'(rows_push[1]) < 2'(ROW_DEPTH);
    end
  end

  // Hold rready low from the moment the core reset is asserted, so that no beat
  // completes at the port while the fill unit is in reset
  assign m_axi_rready = ready_q & rst_n;

  // Raise the fill above the lanes only while a lane waits for a tile and the
  // buffer is full, or no more beats are due so the buffer cannot fill up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_urgent <= 1'b0;
    end else begin
      fill_urgent <= lane_waiting && head_ready != 2'b00
                     && (rows_count_q[0] == 2'(ROW_DEPTH) || rows_count_q[1] == 2'(ROW_DEPTH)
                         || burst_count_q == 5'(burst_valid_q));
    end
  end

  assign idle = run_state_q == RUN_IDLE && tile_count_q == 4'd0 && burst_count_q == 5'd0
                && rows_count_q[0] == 2'd0 && rows_count_q[1] == 2'd0;

endmodule
