// Output buffer and row packing

module crf_out #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     frame_start,
  input  logic                     lanes_done,

  // Row room
  input  logic [LANES-1:0]         room_request,
  input  logic [LANES-1:0]         room_release,
  input  logic [LANES*6-1:0]       room_box,
  input  logic [LANES*7-1:0]       room_row,
  input  logic [LANES*7-1:0]       room_width_m1,
  output logic [LANES-1:0]         room_valid,
  output logic [LANES*8-1:0]       room_base,

  // Normalized pairs
  input  logic                     pack_valid,
  input  logic [$clog2(LANES)-1:0] pack_lane,
  input  logic [2:0]               pack_slot,
  input  logic [15:0]              pack_red,
  input  logic [15:0]              pack_green,
  input  logic [15:0]              pack_blue,
  input  logic                     pack_group_end,
  input  logic                     pack_row_last,
  input  logic [7:0]               pack_addr,
  input  logic [2:0]               pack_words_m1,

  // Stream side
  output logic                     half_offer,
  output logic                     half_index,
  output logic [4:0]               half_rows,
  output logic                     half_final,
  input  logic                     half_take,
  input  logic                     half_release,
  input  logic [3:0]               table_index,
  output logic [2:0]               table_words_m1,
  output logic [5:0]               table_box,
  output logic [6:0]               table_row,
  output logic [3:0]               table_width_m1,
  input  logic                     read_request,
  input  logic [7:0]               read_addr,
  output logic                     read_ready,
  output logic                     read_valid,
  output logic [127:0]             read_data
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int ROWS      = 16;

  typedef enum logic [1:0] {
    HALF_FREE   = 2'd0,
    HALF_FILL   = 2'd1,
    HALF_CLOSED = 2'd2,
    HALF_STREAM = 2'd3
  } half_state_t;

  // Row table entry: words per plane minus one, box, row, low width bits
  typedef struct packed {
    logic [2:0] words_m1;
    logic [5:0] box;
    logic [6:0] row;
    logic [3:0] width_m1;
  } entry_t;

  // Write pipeline tag
  typedef struct packed {
    logic                 valid;
    logic [LANE_BITS-1:0] lane;
    logic [7:0]           addr;
    logic [2:0]           words_m1;
    logic                 row_last;
  } write_t;

  // Staggered plane input
  typedef struct packed {
    logic                 valid;
    logic [LANE_BITS-1:0] lane;
    logic [2:0]           slot;
    logic [15:0]          data;
  } plane_t;

  half_state_t          state_q [2];
  logic [4:0]           rows_q [2];
  logic [4:0]           pending_q [2];
  logic                 final_q [2];
  entry_t               table_q [2][ROWS];
  logic                 fill_half_q;
  logic [7:0]           fill_words_q;
  logic                 stream_half_q;
  logic                 running_q;
  logic                 last_closed_q;
  logic [2:0]           start_delay_q;

  logic [LANES-1:0]     room_q;
  logic [7:0]           base_q [LANES];

  logic [127:0]         pack_red_q [LANES];
  logic [127:0]         pack_green_q [LANES];
  logic [127:0]         pack_blue_q [LANES];
  plane_t               green_q;
  plane_t               blue_q;
  plane_t               blue_late_q;
  write_t               write_red_q;
  write_t               write_green_q;
  logic                 write_blue_valid_q;
  logic [LANE_BITS-1:0] write_blue_lane_q;
  logic [7:0]           write_blue_addr_q;
  logic                 write_blue_last_q;

  logic                 ce_q;
  logic                 we_q;
  logic [7:0]           addr_q;
  logic [127:0]         wd_q;
  logic [127:0]         ram_rd;
  logic                 ram_clk;
  logic [127:0]         rd_q;
  logic [2:0]           read_pipe_q;

  logic                 request_any;
  logic [LANE_BITS-1:0] request_lane;
  logic [5:0]           request_need;
  logic [5:0]           lane_need [LANES];
  logic [LANES-1:0]     lane_fits;
  entry_t               request_entry;
  logic                 fill_open;
  logic                 fits;
  logic                 reserve;
  logic                 close_full;
  logic                 close_last;
  logic                 open_next;
  logic                 lanes_done_seen;
  logic                 row_complete;
  logic                 write_now;
  logic [127:0]         write_data;

  // Pick the lowest lane that asks for room
  always_comb begin
    request_any  = 1'b0;
    request_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (room_request[l]) begin
        request_any  = 1'b1;
        request_lane = LANE_BITS'(l);
      end
    end
  end

  // Size the row of every lane, three planes of ceil(width / 16) words, and
  // test it against the filling half in parallel with the pick
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_need[l] = 6'({room_width_m1[7*l+4 +: 3], 1'b0}) + 6'(room_width_m1[7*l+4 +: 3]) + 6'd3;
      lane_fits[l] = {1'b0, fill_words_q} + {3'h0, lane_need[l]} <= 9'd128;
    end
  end

  // Select the picked lane's row by compare
  always_comb begin
    request_need  = '0;
    request_entry = '0;
    fits          = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (request_lane == LANE_BITS'(l)) begin
        request_need  = lane_need[l];
        request_entry = '{
          words_m1: room_width_m1[7*l+4 +: 3],
          box:      room_box[6*l +: 6],
          row:      room_row[7*l +: 7],
          width_m1: room_width_m1[7*l +: 4]
        };
        fits = lane_fits[l] & (rows_q[fill_half_q] != 5'(ROWS));
      end
    end
  end

  // Reserve in the filling half
  assign fill_open  = running_q & (state_q[fill_half_q] == HALF_FILL);
  assign reserve    = request_any & fill_open & fits;
  assign close_full = request_any & fill_open & ~fits;

  // Close the last half once the lanes are done. Ignore lanes_done just
  // after START, while the sequencer may still show the last frame's.
  assign lanes_done_seen = lanes_done & ~frame_start & ~(|start_delay_q);
  assign close_last      = fill_open & lanes_done_seen & ~request_any;

  // Open the other half once it is free
  assign open_next = running_q & ~last_closed_q
                   & (state_q[fill_half_q] != HALF_FILL)
                   & (state_q[~fill_half_q] == HALF_FREE);

  // Rows complete with their last blue word
  assign row_complete = write_blue_valid_q & write_blue_last_q;

  // Half control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q[0]    <= HALF_FREE;
      state_q[1]    <= HALF_FREE;
      rows_q[0]     <= '0;
      rows_q[1]     <= '0;
      pending_q[0]  <= '0;
      pending_q[1]  <= '0;
      final_q[0]    <= 1'b0;
      final_q[1]    <= 1'b0;
      fill_half_q   <= 1'b0;
      fill_words_q  <= '0;
      stream_half_q <= 1'b0;
      running_q     <= 1'b0;
      last_closed_q <= 1'b0;
      start_delay_q <= '0;
    end else begin
      start_delay_q <= {start_delay_q[1:0], frame_start};

      // Start a frame in half 0
      if (frame_start) begin
        state_q[0]    <= HALF_FILL;
        state_q[1]    <= HALF_FREE;
        rows_q[0]     <= '0;
        final_q[0]    <= 1'b0;
        final_q[1]    <= 1'b0;
        fill_half_q   <= 1'b0;
        fill_words_q  <= '0;
        stream_half_q <= 1'b0;
        running_q     <= 1'b1;
        last_closed_q <= 1'b0;
      end

      // Reserve or close
      if (reserve) begin
        fill_words_q           <= fill_words_q + {2'h0, request_need};
        rows_q[fill_half_q]    <= rows_q[fill_half_q] + 5'd1;
      end
      if (close_full) begin
        state_q[fill_half_q] <= HALF_CLOSED;
      end
      if (close_last) begin
        state_q[fill_half_q] <= HALF_CLOSED;
        final_q[fill_half_q] <= 1'b1;
        last_closed_q        <= 1'b1;
      end
      if (open_next) begin
        state_q[~fill_half_q] <= HALF_FILL;
        rows_q[~fill_half_q]  <= '0;
        fill_half_q           <= ~fill_half_q;
        fill_words_q          <= '0;
      end

      // Count rows still being written, per half
      for (int h = 0; h < 2; h++) begin
        if ((reserve && fill_half_q == 1'(h)) && !(row_complete && write_blue_addr_q[7] == 1'(h))) begin
          pending_q[h] <= pending_q[h] + 5'd1;
        end else if (!(reserve && fill_half_q == 1'(h)) && (row_complete && write_blue_addr_q[7] == 1'(h))) begin
          pending_q[h] <= pending_q[h] - 5'd1;
        end
      end

      // Hand a finished half to the stream, in order
      if (half_take) begin
        state_q[stream_half_q] <= HALF_STREAM;
      end
      if (half_release) begin
        state_q[stream_half_q] <= HALF_FREE;
        stream_half_q          <= ~stream_half_q;
        if (final_q[stream_half_q]) begin
          running_q <= 1'b0;
        end
      end
    end
  end

  // Row table
  always_ff @(posedge clk) begin
    if (reserve) begin
      table_q[fill_half_q][rows_q[fill_half_q][3:0]] <= request_entry;
    end
  end

  assign half_offer     = (state_q[stream_half_q] == HALF_CLOSED) & (pending_q[stream_half_q] == 5'd0);
  assign half_index     = stream_half_q;
  assign half_rows      = rows_q[stream_half_q];
  assign half_final     = final_q[stream_half_q];
  assign table_words_m1 = table_q[stream_half_q][table_index].words_m1;
  assign table_box      = table_q[stream_half_q][table_index].box;
  assign table_row      = table_q[stream_half_q][table_index].row;
  assign table_width_m1 = table_q[stream_half_q][table_index].width_m1;

  // Lane room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (reserve && request_lane == LANE_BITS'(l)) begin
          room_q[l] <= 1'b1;
        end else if (room_release[l]) begin
          room_q[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reserve && request_lane == LANE_BITS'(l)) begin
        base_q[l] <= {fill_half_q, fill_words_q[6:0]};
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      room_valid[l]        = room_q[l];
      room_base[8*l +: 8] = base_q[l];
    end
  end

  // Delay green by one cycle and blue by two, so that each plane word is
  // complete one cycle before its write and the lane's next pair can land
  // in the same cycle as the write without corrupting it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      green_q.valid     <= 1'b0;
      blue_q.valid      <= 1'b0;
      blue_late_q.valid <= 1'b0;
    end else begin
      green_q.valid     <= pack_valid;
      blue_q.valid      <= pack_valid;
      blue_late_q.valid <= blue_q.valid;
    end
  end

  always_ff @(posedge clk) begin
    green_q.lane     <= pack_lane;
    green_q.slot     <= pack_slot;
    green_q.data     <= pack_green;
    blue_q.lane      <= pack_lane;
    blue_q.slot      <= pack_slot;
    blue_q.data      <= pack_blue;
    blue_late_q.lane <= blue_q.lane;
    blue_late_q.slot <= blue_q.slot;
    blue_late_q.data <= blue_q.data;
  end

  // Packing registers
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 8; s++) begin
        if (pack_valid && pack_lane == LANE_BITS'(l) && pack_slot == 3'(s)) begin
          pack_red_q[l][16*s +: 16] <= pack_red;
        end
        if (green_q.valid && green_q.lane == LANE_BITS'(l) && green_q.slot == 3'(s)) begin
          pack_green_q[l][16*s +: 16] <= green_q.data;
        end
        if (blue_late_q.valid && blue_late_q.lane == LANE_BITS'(l) && blue_late_q.slot == 3'(s)) begin
          pack_blue_q[l][16*s +: 16] <= blue_late_q.data;
        end
      end
    end
  end

  // Write red, green and blue words in the three cycles after a group ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_red_q.valid   <= 1'b0;
      write_green_q.valid <= 1'b0;
      write_blue_valid_q  <= 1'b0;
    end else begin
      write_red_q.valid   <= pack_valid & pack_group_end;
      write_green_q.valid <= write_red_q.valid;
      write_blue_valid_q  <= write_green_q.valid;
    end
  end

  always_ff @(posedge clk) begin
    write_red_q.lane       <= pack_lane;
    write_red_q.addr       <= pack_addr;
    write_red_q.words_m1   <= pack_words_m1;
    write_red_q.row_last   <= pack_row_last;
    write_green_q.lane     <= write_red_q.lane;
    write_green_q.addr     <= write_red_q.addr + {5'h0, write_red_q.words_m1} + 8'd1;
    write_green_q.words_m1 <= write_red_q.words_m1;
    write_green_q.row_last <= write_red_q.row_last;
    write_blue_lane_q      <= write_green_q.lane;
    write_blue_addr_q      <= write_green_q.addr + {5'h0, write_green_q.words_m1} + 8'd1;
    write_blue_last_q      <= write_green_q.row_last;
  end

  assign write_now  = write_red_q.valid | write_green_q.valid | write_blue_valid_q;
  assign read_ready = ~write_now;

  // Select the word by compare, so that a lane number past LANES reads 0
  always_comb begin
    write_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (write_red_q.valid) begin
        if (write_red_q.lane == LANE_BITS'(l)) begin
          write_data = pack_red_q[l];
        end
      end else if (write_green_q.valid) begin
        if (write_green_q.lane == LANE_BITS'(l)) begin
          write_data = pack_green_q[l];
        end
      end else if (write_blue_lane_q == LANE_BITS'(l)) begin
        write_data = pack_blue_q[l];
      end
    end
  end

  // Drive the macro pins from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= write_now | read_request;
      we_q <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_red_q.valid) begin
      addr_q <= write_red_q.addr;
    end else if (write_green_q.valid) begin
      addr_q <= write_green_q.addr;
    end else if (write_blue_valid_q) begin
      addr_q <= write_blue_addr_q;
    end else begin
      addr_q <= read_addr;
    end
    if (write_now) begin
      wd_q <= write_data;
    end
  end

  // Clock the macro only in the cycles in which it is accessed
  crf_sram_clock_gate u_ram_gate (
    .clk       (clk),
    .enable    (ce_q),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wd_q),
    .rd_out  (ram_rd)
  );

  // Capture read data at the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[1:0], read_request & ~write_now};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe_q[1]) begin
      rd_q <= ram_rd;
    end
  end

  assign read_valid = read_pipe_q[2];
  assign read_data  = rd_q;

endmodule
