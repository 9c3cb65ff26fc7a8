// Pixel normalizer

module crf_norm #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [11:0]              cfg_mean_r,
  input  logic [11:0]              cfg_mean_g,
  input  logic [11:0]              cfg_mean_b,
  input  logic [15:0]              cfg_scale_r,
  input  logic [15:0]              cfg_scale_g,
  input  logic [15:0]              cfg_scale_b,
  input  logic                     cfg_format,

  // Lanes
  input  logic [LANES-1:0]         in_valid,
  output logic [LANES-1:0]         in_ready,
  input  logic [LANES*36-1:0]      in_pix0,
  input  logic [LANES*36-1:0]      in_pix1,
  // A lone last pixel leaves a byte past the row end, which the stream
  // blanks with its keep mask, so the pair flag needs no decode.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]         in_pair,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*6-1:0]       in_box,
  input  logic [LANES*7-1:0]       in_row,
  input  logic [LANES*7-1:0]       in_col,
  input  logic [LANES*7-1:0]       in_width_m1,
  input  logic [LANES-1:0]         in_row_last,

  // Row room in the output buffer
  output logic [LANES-1:0]         room_request,
  output logic [LANES-1:0]         room_release,
  output logic [LANES*6-1:0]       room_box,
  output logic [LANES*7-1:0]       room_row,
  output logic [LANES*7-1:0]       room_width_m1,
  input  logic [LANES-1:0]         room_valid,
  input  logic [LANES*8-1:0]       room_base,

  // Normalized pairs to the packing registers
  output logic                     pack_valid,
  output logic [$clog2(LANES)-1:0] pack_lane,
  output logic [2:0]               pack_slot,
  output logic [15:0]              pack_red,
  output logic [15:0]              pack_green,
  output logic [15:0]              pack_blue,
  output logic                     pack_group_end,
  output logic                     pack_row_last,
  output logic [7:0]               pack_addr,
  output logic [2:0]               pack_words_m1
);

  localparam int LANE_BITS = $clog2(LANES);

  // Control that travels with a pair
  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [2:0]           slot;
    logic                 group_end;
    logic                 row_last;
    logic [7:0]           addr;
    logic [2:0]           words_m1;
  } tag_t;

  logic [LANES-1:0]     group_end;
  logic [LANES-1:0]     eligible;
  logic [1:0]           end_history_q;
  logic [LANE_BITS-1:0] last_q;
  logic [LANE_BITS-1:0] select;
  logic                 take;

  logic                 s1_valid_q;
  tag_t                 s1_tag_q;
  logic [2:0]           s1_group_q;
  logic [35:0]          s1_pix0_q;
  logic [35:0]          s1_pix1_q;

  logic                 s2_valid_q;
  tag_t                 s2_tag_q;
  logic [12:0]          s2_diff_q [6];

  logic                 s3_valid_q;
  tag_t                 s3_tag_q;
  logic [20:0]          s3_low_q [6];
  logic [20:0]          s3_high_q [6];

  logic                 s4_valid_q;
  tag_t                 s4_tag_q;
  logic [10:0]          s4_int_q [6];
  logic                 s4_half_q [6];
  logic                 s4_sticky_q [6];

  logic                 s5_valid_q;
  tag_t                 s5_tag_q;
  logic [7:0]           s5_byte_q [6];

  logic [11:0]          mean [3];
  logic [15:0]          scale [3];
  logic [7:0]           sign_flip;

  assign mean[0]  = cfg_mean_r;
  assign mean[1]  = cfg_mean_g;
  assign mean[2]  = cfg_mean_b;
  assign scale[0] = cfg_scale_r;
  assign scale[1] = cfg_scale_g;
  assign scale[2] = cfg_scale_b;

  // Find group ends. Each one costs three buffer writes, so two are
  // kept at least three cycles apart.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      group_end[l] = (in_col[7*l+1 +: 3] == 3'd7) | in_row_last[l];
      eligible[l]  = in_valid[l] & room_valid[l] & ~(group_end[l] & (|end_history_q));
    end
  end

  // Pick a lane round robin: the lowest eligible one after the last
  // winner, else the lowest eligible one
  always_comb begin
    logic found_after;
    logic [LANE_BITS-1:0] first_after;
    logic [LANE_BITS-1:0] first_any;
    found_after = 1'b0;
    first_after = '0;
    first_any   = '0;
    take        = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (eligible[l]) begin
        take      = 1'b1;
        first_any = LANE_BITS'(l);
        if (LANE_BITS'(l) > last_q) begin
          found_after = 1'b1;
          first_after = LANE_BITS'(l);
        end
      end
    end
    select = found_after ? first_after : first_any;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_ready[l]     = take & (select == LANE_BITS'(l));
      room_request[l] = in_valid[l] & ~room_valid[l];
      room_release[l] = in_ready[l] & in_row_last[l];
    end
  end

  assign room_box      = in_box;
  assign room_row      = in_row;
  assign room_width_m1 = in_width_m1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q        <= '0;
      end_history_q <= '0;
    end else begin
      if (take) begin
        last_q <= select;
      end
      end_history_q <= {end_history_q[0], take & group_end[select]};
    end
  end

  // Stage 1: capture the chosen pair
  always_ff @(posedge clk) begin
    s1_tag_q.lane      <= select;
    s1_tag_q.slot      <= in_col[7*select+1 +: 3];
    s1_tag_q.group_end <= group_end[select];
    s1_tag_q.row_last  <= in_row_last[select];
    s1_tag_q.addr      <= room_base[8*select +: 8];
    s1_tag_q.words_m1  <= in_width_m1[7*select+4 +: 3];
    s1_group_q         <= in_col[7*select+4 +: 3];
    s1_pix0_q          <= in_pix0[36*select +: 36];
    s1_pix1_q          <= in_pix1[36*select +: 36];
  end

  // Stage 2: subtract the mean, and add the group to the row's base
  always_ff @(posedge clk) begin
    s2_tag_q      <= s1_tag_q;
    s2_tag_q.addr <= s1_tag_q.addr + {5'h0, s1_group_q};
    for (int c = 0; c < 3; c++) begin
      s2_diff_q[c]   <= {1'b0, s1_pix0_q[12*c +: 12]} - {1'b0, mean[c]};
      s2_diff_q[c+3] <= {1'b0, s1_pix1_q[12*c +: 12]} - {1'b0, mean[c]};
    end
  end

  // Stage 3: multiply by the scale's two bytes apart
  always_ff @(posedge clk) begin
    s3_tag_q <= s2_tag_q;
    for (int k = 0; k < 6; k++) begin
      s3_low_q[k]  <= 21'($signed(s2_diff_q[k]) * $signed({1'b0, scale[k % 3][7:0]}));
      s3_high_q[k] <= 21'($signed(s2_diff_q[k]) * $signed(scale[k % 3][15:8]));
    end
  end

  // Stage 4: sum the products, keep the integer, half and sticky bits
  always_ff @(posedge clk) begin
    logic [28:0] product;
    s4_tag_q <= s3_tag_q;
    for (int k = 0; k < 6; k++) begin
      product        = {{8{s3_low_q[k][20]}}, s3_low_q[k]} + {s3_high_q[k], 8'h0};
      s4_int_q[k]    <= product[28:18];
      s4_half_q[k]   <= product[17];
      s4_sticky_q[k] <= |product[16:0];
    end
  end

  // Stage 5: round half to even and saturate to INT8
  always_ff @(posedge clk) begin
    logic round_up;
    s5_tag_q <= s4_tag_q;
    for (int k = 0; k < 6; k++) begin
      round_up = s4_half_q[k] & (s4_sticky_q[k] | s4_int_q[k][0]);
      if ($signed(s4_int_q[k]) >= 11'sd127) begin
        s5_byte_q[k] <= 8'h7f;
      end else if ($signed(s4_int_q[k]) < -11'sd128) begin
        s5_byte_q[k] <= 8'h80;
      end else begin
        s5_byte_q[k] <= s4_int_q[k][7:0] + {7'h0, round_up};
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= take;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
    end
  end

  assign pack_valid     = s5_valid_q;
  assign pack_lane      = s5_tag_q.lane;
  assign pack_slot      = s5_tag_q.slot;
  assign pack_group_end = s5_tag_q.group_end;
  assign pack_row_last  = s5_tag_q.row_last;
  assign pack_addr      = s5_tag_q.addr;
  assign pack_words_m1  = s5_tag_q.words_m1;

  // Offset to unsigned by inverting each byte's sign bit
  assign sign_flip = {cfg_format, 7'h0};

  assign pack_red       = {s5_byte_q[3] ^ sign_flip, s5_byte_q[0] ^ sign_flip};
  assign pack_green     = {s5_byte_q[4] ^ sign_flip, s5_byte_q[1] ^ sign_flip};
  assign pack_blue      = {s5_byte_q[5] ^ sign_flip, s5_byte_q[2] ^ sign_flip};

endmodule
