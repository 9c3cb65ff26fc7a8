// AXI4-Stream master

module crf_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_format,

  // Output buffer
  input  logic         half_offer,
  input  logic         half_index,
  input  logic [4:0]   half_rows,
  input  logic         half_final,
  output logic         half_take,
  output logic         half_release,
  output logic [3:0]   table_index,
  input  logic [2:0]   table_words_m1,
  input  logic [5:0]   table_box,
  input  logic [6:0]   table_row,
  input  logic [3:0]   table_width_m1,
  output logic         read_request,
  output logic [7:0]   read_addr,
  input  logic         read_ready,
  input  logic         read_valid,
  input  logic [127:0] read_data,

  output logic         frame_done,

  // AXI4-Stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser
);

  // Beat fields that travel beside the read
  typedef struct packed {
    logic        short_beat;
    logic [3:0]  width_m1;
    logic        last;
    logic [15:0] user;
  } meta_t;

  typedef struct packed {
    meta_t        meta;
    logic [127:0] data;
  } beat_t;

  // Beats issued and not yet accepted, and the skid entries that hold
  // them: three reads in flight plus the output register keep one beat a
  // cycle, and the skid buffer takes the three reads when tready falls.
  localparam int CREDITS = 4;
  localparam int SKID    = 3;

  logic         active_q;
  logic         half_q;
  logic [4:0]   rows_q;
  logic         final_q;
  logic [3:0]   packet_q;
  logic [1:0]   plane_q;
  logic [2:0]   beat_q;
  logic [6:0]   offset_q;
  logic         final_wait_q;
  logic         frame_done_q;

  logic [2:0]   credit_q;
  meta_t        meta_pipe_q [3];
  beat_t        skid_q [SKID];
  logic [1:0]   skid_head_q;
  logic [1:0]   skid_tail_q;
  logic [1:0]   skid_count_q;

  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic [15:0]  out_keep_q;
  logic         out_last_q;
  logic [15:0]  out_user_q;

  logic         pop;
  logic         issue;
  logic         last_beat;
  logic         last_packet;
  logic         walk_end;
  meta_t        issue_meta;
  beat_t        arriving;
  beat_t        next_beat;
  logic         out_load;
  logic         out_fill;
  logic         from_skid;
  logic         skid_push;
  logic [15:0]  next_keep;
  logic [127:0] byte_mask;
  logic [127:0] pad_fill;

  // Issue one read a cycle while credits last. A beat that leaves the
  // output register this cycle frees its credit at once, so only two
  // gates lie between tready and the read request.
  assign pop          = out_valid_q & m_axis_tready;
  assign issue        = active_q & (rows_q != 5'd0) & read_ready
                      & ((credit_q < 3'(CREDITS)) | pop);
  assign read_request = issue;
  assign read_addr    = {half_q, offset_q};
  assign table_index  = packet_q;

  // Walk packets, planes and beats of the half in buffer order
  assign last_beat   = (beat_q == table_words_m1);
  assign last_packet = ({1'b0, packet_q} == rows_q - 5'd1);
  assign walk_end    = last_beat & (plane_q == 2'd2) & last_packet;

  assign issue_meta.short_beat = last_beat;
  assign issue_meta.width_m1   = table_width_m1;
  assign issue_meta.last       = last_beat & (plane_q == 2'd2);
  assign issue_meta.user       = {plane_q, final_q & last_packet, table_row, table_box};

  assign half_take    = ~active_q & ~final_wait_q & half_offer;
  assign half_release = active_q & ((rows_q == 5'd0) | (issue & walk_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      final_wait_q <= 1'b0;
    end else begin
      if (half_take) begin
        active_q <= 1'b1;
      end else if (half_release) begin
        active_q <= 1'b0;
      end
      if (half_release && final_q) begin
        final_wait_q <= 1'b1;
      end else if (frame_done_q) begin
        final_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_take) begin
      half_q   <= half_index;
      rows_q   <= half_rows;
      final_q  <= half_final;
      packet_q <= '0;
      plane_q  <= '0;
      beat_q   <= '0;
      offset_q <= '0;
    end else if (issue) begin
      offset_q <= offset_q + 7'd1;
      if (!last_beat) begin
        beat_q <= beat_q + 3'd1;
      end else begin
        beat_q <= '0;
        if (plane_q != 2'd2) begin
          plane_q <= plane_q + 2'd1;
        end else begin
          plane_q  <= '0;
          packet_q <= packet_q + 4'd1;
        end
      end
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else if (issue && !pop) begin
      credit_q <= credit_q + 3'd1;
    end else if (!issue && pop) begin
      credit_q <= credit_q - 3'd1;
    end
  end

  // Carry beat fields for the three cycles of the read
  always_ff @(posedge clk) begin
    meta_pipe_q[0] <= issue_meta;
    meta_pipe_q[1] <= meta_pipe_q[0];
    meta_pipe_q[2] <= meta_pipe_q[1];
  end

  assign arriving.meta = meta_pipe_q[2];
  assign arriving.data = read_data;

  // Load the output register from the skid buffer, or straight from the
  // read when the skid buffer is empty
  assign out_load  = ~out_valid_q | m_axis_tready;
  assign from_skid = skid_count_q != 2'd0;
  always_comb begin
    next_beat = arriving;
    for (int k = 0; k < SKID; k++) begin
      if (from_skid && skid_head_q == 2'(k)) begin
        next_beat = skid_q[k];
      end
    end
  end

  assign skid_push = read_valid & (from_skid | ~out_load);
  assign out_fill  = out_load & (from_skid | read_valid);

  always_ff @(posedge clk) begin
    for (int k = 0; k < SKID; k++) begin
      if (skid_push && skid_tail_q == 2'(k)) begin
        skid_q[k] <= arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head_q  <= '0;
      skid_tail_q  <= '0;
      skid_count_q <= '0;
    end else begin
      if (skid_push) begin
        skid_tail_q <= (skid_tail_q == 2'(SKID - 1)) ? 2'd0 : skid_tail_q + 2'd1;
      end
      if (out_load && from_skid) begin
        skid_head_q <= (skid_head_q == 2'(SKID - 1)) ? 2'd0 : skid_head_q + 2'd1;
      end
      if (skid_push && !(out_load && from_skid)) begin
        skid_count_q <= skid_count_q + 2'd1;
      end else if (!skid_push && out_load && from_skid) begin
        skid_count_q <= skid_count_q - 2'd1;
      end
    end
  end

  // Keep the bytes of the row and fill the rest with the format's zero point
  // A pad byte reads 0x80 in the unsigned format, so that the NPU sees zero after
  // taking its zero point of 128; byte 0 is always kept.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      next_keep[k] = ~next_beat.meta.short_beat | (4'(k) <= next_beat.meta.width_m1);
      byte_mask[8*k +: 8] = {8{next_keep[k]}};
      pad_fill[8*k +: 8]  = {~next_keep[k] & cfg_format, 7'h00};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= from_skid | read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_fill) begin
      out_data_q <= (next_beat.data & byte_mask) | pad_fill;
    end
  end

  // Reset the beat's control fields, so that no control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_keep_q <= '0;
      out_last_q <= 1'b0;
      out_user_q <= '0;
    end else if (out_fill) begin
      out_keep_q <= next_keep;
      out_last_q <= next_beat.meta.last;
      out_user_q <= next_beat.meta.user;
    end
  end

  // Signal the frame's end once its last beat has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= final_wait_q & ~frame_done_q & (credit_q == 3'd0) & ~active_q;
    end
  end

  assign frame_done = frame_done_q;

  // Hold tvalid low from the moment the core reset is asserted
  assign m_axis_tvalid = out_valid_q & rst_n;
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tkeep  = out_keep_q;
  assign m_axis_tlast  = out_last_q;
  assign m_axis_tuser  = out_user_q;

endmodule
