// Ulverston-CRF top

module ulverston_crf #(
  parameter int LANES = 3
) (
  // clocks, resets and scan
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          scan_en,
  input  logic          scan_mode,
  // The chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,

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

  // AXI4-Stream master
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [15:0]   m_axis_tuser,

  // pass-through
  input  logic          pt_in_valid,
  input  logic [255:0]  pt_in_data,
  input  logic [31:0]   pt_in_ctrl,
  output logic          pt_out_valid,
  output logic [255:0]  pt_out_data,
  output logic [31:0]   pt_out_ctrl,

  // APB slave and interrupt
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          irq
);

  localparam int LANE_BITS = $clog2(LANES);

  // Stop at elaboration at any lane count but three. The 16 tile slots do not hold the tiles that four
  // lanes need next, so four lanes miss the throughput goal, and five can deadlock (specification, Sizing).
  if (LANES != 3) begin : g_lanes_check
    $error("LANES must be 3");
  end

  logic rst_n;
  logic prst_n;

  // ---------------------------------------------------------------------------
  // Resets

  crf_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_n)
  );

  crf_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .scan_mode   (scan_mode),
    .rst_sync_n  (prst_n)
  );

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Registers and crossing

  logic [39:4]  reg_base;
  logic [13:4]  reg_width;
  logic [13:0]  reg_height;
  logic [23:4]  reg_stride;
  logic [6:0]   reg_box_count;
  logic [11:0]  reg_mean_r;
  logic [11:0]  reg_mean_g;
  logic [11:0]  reg_mean_b;
  logic [15:0]  reg_scale_r;
  logic [15:0]  reg_scale_g;
  logic [15:0]  reg_scale_b;
  logic         reg_format;
  logic [255:0] reg_box_words;
  logic [5:0]   reg_box_index;
  logic         start_request;
  logic         commit_request;
  logic         frame_busy;
  logic         start_done;
  logic         commit_done;
  logic         done_event;
  logic         axi_error_event;
  logic         stray_beat_event;
  logic         core_in_reset;
  logic         frame_running;

  logic [39:4]  cfg_base;
  logic [13:4]  cfg_width;
  logic [13:0]  cfg_height;
  logic [23:4]  cfg_stride;
  logic [6:0]   cfg_box_count;
  logic [11:0]  cfg_mean_r;
  logic [11:0]  cfg_mean_g;
  logic [11:0]  cfg_mean_b;
  logic [15:0]  cfg_scale_r;
  logic [15:0]  cfg_scale_g;
  logic [15:0]  cfg_scale_b;
  logic         cfg_format;
  logic         frame_start;
  logic         frame_done;
  logic         box_wr_en;
  logic [5:0]   box_wr_index;
  logic [255:0] box_wr_data;
  logic         evt_axi_error;
  logic         evt_stray_beat;

  crf_regs #(
    .LANES (LANES)
  ) u_regs (
    .pclk             (pclk),
    .prst_n           (prst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .reg_base         (reg_base),
    .reg_width        (reg_width),
    .reg_height       (reg_height),
    .reg_stride       (reg_stride),
    .reg_box_count    (reg_box_count),
    .reg_mean_r       (reg_mean_r),
    .reg_mean_g       (reg_mean_g),
    .reg_mean_b       (reg_mean_b),
    .reg_scale_r      (reg_scale_r),
    .reg_scale_g      (reg_scale_g),
    .reg_scale_b      (reg_scale_b),
    .reg_format       (reg_format),
    .reg_box_words    (reg_box_words),
    .reg_box_index    (reg_box_index),
    .start_request    (start_request),
    .commit_request   (commit_request),
    .frame_busy       (frame_busy),
    .start_done       (start_done),
    .commit_done      (commit_done),
    .done_event       (done_event),
    .axi_error_event  (axi_error_event),
    .stray_beat_event (stray_beat_event),
    .core_in_reset    (core_in_reset),
    .frame_running    (frame_running)
  );

  crf_cdc u_cdc (
    .pclk             (pclk),
    .prst_n           (prst_n),
    .clk              (core_clk),
    .rst_n            (rst_n),
    .core_rst_async_n (core_rst_n),
    .apb_rst_async_n  (presetn),
    .scan_mode        (scan_mode),
    .reg_base         (reg_base),
    .reg_width        (reg_width),
    .reg_height       (reg_height),
    .reg_stride       (reg_stride),
    .reg_box_count    (reg_box_count),
    .reg_mean_r       (reg_mean_r),
    .reg_mean_g       (reg_mean_g),
    .reg_mean_b       (reg_mean_b),
    .reg_scale_r      (reg_scale_r),
    .reg_scale_g      (reg_scale_g),
    .reg_scale_b      (reg_scale_b),
    .reg_format       (reg_format),
    .reg_box_words    (reg_box_words),
    .reg_box_index    (reg_box_index),
    .start_request    (start_request),
    .commit_request   (commit_request),
    .frame_busy       (frame_busy),
    .start_done       (start_done),
    .commit_done      (commit_done),
    .done_event       (done_event),
    .axi_error_event  (axi_error_event),
    .stray_beat_event (stray_beat_event),
    .core_in_reset    (core_in_reset),
    .frame_running    (frame_running),
    .cfg_base         (cfg_base),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_stride       (cfg_stride),
    .cfg_box_count    (cfg_box_count),
    .cfg_mean_r       (cfg_mean_r),
    .cfg_mean_g       (cfg_mean_g),
    .cfg_mean_b       (cfg_mean_b),
    .cfg_scale_r      (cfg_scale_r),
    .cfg_scale_g      (cfg_scale_g),
    .cfg_scale_b      (cfg_scale_b),
    .cfg_format       (cfg_format),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .box_wr_en        (box_wr_en),
    .box_wr_index     (box_wr_index),
    .box_wr_data      (box_wr_data),
    .evt_axi_error    (evt_axi_error),
    .evt_stray_beat   (evt_stray_beat)
  );

  // ---------------------------------------------------------------------------
  // Box store and sequencer

  logic         box_rd_en;
  logic [5:0]   box_rd_index;
  logic         box_rd_valid;
  logic [255:0] box_rd_data;
  logic         lanes_done;

  crf_box_store u_box_store (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .wr_en    (box_wr_en),
    .wr_index (box_wr_index),
    .wr_data  (box_wr_data),
    .rd_en    (box_rd_en),
    .rd_index (box_rd_index),
    .rd_valid (box_rd_valid),
    .rd_data  (box_rd_data)
  );

  logic [LANES-1:0]    box_valid;
  logic [LANES-1:0]    box_ready;
  logic [28:0]         box_src_x;
  logic [28:0]         box_src_y;
  logic [28:0]         box_step_x;
  logic [28:0]         box_step_y;
  logic [6:0]          box_width_m1;
  logic [6:0]          box_height_m1;
  logic [5:0]          box_index;
  logic [LANES-1:0]    gen_active;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    tile_request;
  logic [LANES-1:0]    tile_release;
  logic [LANES*36-1:0] tile_coords;
  logic [LANES-1:0]    tile_response;
  logic [15:0]         tile_slots;
  logic                tile_ready;
  logic [15:0]         tile_resident;
  logic [15:0]         tile_wanted;
  logic [LANES-1:0]    tile_waiting;
  logic [LANES*16-1:0] queued_slots;
  logic                fill_tile_valid;
  logic                fill_tile_ready;
  logic [8:0]          fill_tile_x;
  logic [8:0]          fill_tile_y;
  logic [3:0]          fill_tile_slot;
  logic [1:0]          row_done;
  logic [7:0]          row_done_slot;
  logic                fill_idle;

  crf_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .cfg_box_count   (cfg_box_count),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .lanes_done      (lanes_done),
    .box_rd_en       (box_rd_en),
    .box_rd_index    (box_rd_index),
    .box_rd_valid    (box_rd_valid),
    .box_rd_data     (box_rd_data),
    .box_valid       (box_valid),
    .box_ready       (box_ready),
    .box_src_x       (box_src_x),
    .box_src_y       (box_src_y),
    .box_step_x      (box_step_x),
    .box_step_y      (box_step_y),
    .box_width_m1    (box_width_m1),
    .box_height_m1   (box_height_m1),
    .box_index       (box_index),
    .gen_active      (gen_active),
    .lane_busy       (lane_busy),
    .tile_request    (tile_request),
    .tile_release    (tile_release),
    .tile_coords     (tile_coords),
    .tile_response   (tile_response),
    .tile_slots      (tile_slots),
    .tile_ready      (tile_ready),
    .tile_resident   (tile_resident),
    .tile_wanted     (tile_wanted),
    .fill_tile_valid (fill_tile_valid),
    .fill_tile_ready (fill_tile_ready),
    .fill_tile_x     (fill_tile_x),
    .fill_tile_y     (fill_tile_y),
    .fill_tile_slot  (fill_tile_slot),
    .row_done        (row_done),
    .row_done_slot   (row_done_slot),
    .fill_idle       (fill_idle)
  );

  // ---------------------------------------------------------------------------
  // Tile fill

  logic [15:0]  busy_slots;
  logic         fill_urgent;
  logic [7:0]   fill_request;
  logic [63:0]  fill_addr;
  logic [383:0] fill_data;
  logic [7:0]   fill_grant;

  always_comb begin
    busy_slots = '0;
    for (int l = 0; l < LANES; l++) begin
      busy_slots = busy_slots | queued_slots[l*16 +: 16];
    end
  end

  crf_fill u_fill (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .cfg_base       (cfg_base),
    .cfg_height     (cfg_height),
    .cfg_stride     (cfg_stride),
    .tile_valid     (fill_tile_valid),
    .tile_ready     (fill_tile_ready),
    .tile_x         (fill_tile_x),
    .tile_y         (fill_tile_y),
    .tile_slot      (fill_tile_slot),
    .row_done       (row_done),
    .row_done_slot  (row_done_slot),
    .busy_slots     (busy_slots),
    .wanted_slots   (tile_wanted),
    .lane_waiting   (tile_waiting != '0),
    .fill_urgent    (fill_urgent),
    .fill_request   (fill_request),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_grant     (fill_grant),
    .idle           (fill_idle),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .evt_axi_error  (evt_axi_error),
    .evt_stray_beat (evt_stray_beat)
  );

  // ---------------------------------------------------------------------------
  // Tile cache, arbiter and crossbar

  logic [LANES-1:0]    loop_request;
  logic [LANES*8-1:0]  loop_mask;
  logic [LANES*64-1:0] loop_addr;
  logic [LANES-1:0]    lane_grant;
  logic [7:0]          bank_ce;
  logic [7:0]          bank_we;
  logic [63:0]         bank_addr;
  logic [8*48-1:0]     bank_wdata;
  logic [8*48-1:0]     bank_rdata;
  logic [LANES*16-1:0] lane_pick;
  logic [LANES*96-1:0] lane_pixel;

  crf_arb #(
    .LANES (LANES)
  ) u_arb (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .lane_request (loop_request),
    .lane_mask    (loop_mask),
    .lane_addr    (loop_addr),
    .lane_grant   (lane_grant),
    .fill_urgent  (fill_urgent),
    .fill_request (fill_request),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .fill_grant   (fill_grant),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

  crf_bank u_bank [7:0] (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata)
  );

  crf_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .bank_rdata (bank_rdata),
    .lane_pick  (lane_pick),
    .lane_pixel (lane_pixel)
  );

  // ---------------------------------------------------------------------------
  // Resize lanes

  logic [LANES-1:0]    lane_out_valid;
  logic [LANES-1:0]    lane_out_ready;
  logic [LANES*36-1:0] lane_out_pix0;
  logic [LANES*36-1:0] lane_out_pix1;
  logic [LANES-1:0]    lane_out_pair;
  logic [LANES*6-1:0]  lane_out_box;
  logic [LANES*7-1:0]  lane_out_row;
  logic [LANES*7-1:0]  lane_out_col;
  logic [LANES*7-1:0]  lane_out_width_m1;
  logic [LANES-1:0]    lane_out_row_last;

  crf_lane u_lane [LANES-1:0] (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .box_valid     (box_valid),
    .box_ready     (box_ready),
    .box_src_x     (box_src_x),
    .box_src_y     (box_src_y),
    .box_step_x    (box_step_x),
    .box_step_y    (box_step_y),
    .box_width_m1  (box_width_m1),
    .box_height_m1 (box_height_m1),
    .box_index     (box_index),
    .gen_active    (gen_active),
    .tile_request  (tile_request),
    .tile_release  (tile_release),
    .tile_coords   (tile_coords),
    .tile_response (tile_response),
    .tile_slots    (tile_slots),
    .tile_ready    (tile_ready),
    .tile_resident (tile_resident),
    .tile_waiting  (tile_waiting),
    .queued_slots  (queued_slots),
    .loop_request  (loop_request),
    .loop_mask     (loop_mask),
    .loop_addr     (loop_addr),
    .grant         (lane_grant),
    .pick          (lane_pick),
    .pixel         (lane_pixel),
    .out_valid     (lane_out_valid),
    .out_ready     (lane_out_ready),
    .out_pix0      (lane_out_pix0),
    .out_pix1      (lane_out_pix1),
    .out_pair      (lane_out_pair),
    .out_box       (lane_out_box),
    .out_row       (lane_out_row),
    .out_col       (lane_out_col),
    .out_width_m1  (lane_out_width_m1),
    .out_row_last  (lane_out_row_last),
    .busy          (lane_busy)
  );

  // ---------------------------------------------------------------------------
  // Normalizer, output buffer and stream

  logic [LANES-1:0]     room_request;
  logic [LANES-1:0]     room_release;
  logic [LANES*6-1:0]   room_box;
  logic [LANES*7-1:0]   room_row;
  logic [LANES*7-1:0]   room_width_m1;
  logic [LANES-1:0]     room_valid;
  logic [LANES*8-1:0]   room_base;
  logic                 pack_valid;
  logic [LANE_BITS-1:0] pack_lane;
  logic [2:0]           pack_slot;
  logic [15:0]          pack_red;
  logic [15:0]          pack_green;
  logic [15:0]          pack_blue;
  logic                 pack_group_end;
  logic                 pack_row_last;
  logic [7:0]           pack_addr;
  logic [2:0]           pack_words_m1;
  logic                 half_offer;
  logic                 half_index;
  logic [4:0]           half_rows;
  logic                 half_final;
  logic                 half_take;
  logic                 half_release;
  logic [3:0]           table_index;
  logic [2:0]           table_words_m1;
  logic [5:0]           table_box;
  logic [6:0]           table_row;
  logic [3:0]           table_width_m1;
  logic                 read_request;
  logic [7:0]           read_addr;
  logic                 read_ready;
  logic                 read_valid;
  logic [127:0]         read_data;

  crf_norm #(
    .LANES (LANES)
  ) u_norm (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .cfg_mean_r     (cfg_mean_r),
    .cfg_mean_g     (cfg_mean_g),
    .cfg_mean_b     (cfg_mean_b),
    .cfg_scale_r    (cfg_scale_r),
    .cfg_scale_g    (cfg_scale_g),
    .cfg_scale_b    (cfg_scale_b),
    .cfg_format     (cfg_format),
    .in_valid       (lane_out_valid),
    .in_ready       (lane_out_ready),
    .in_pix0        (lane_out_pix0),
    .in_pix1        (lane_out_pix1),
    .in_pair        (lane_out_pair),
    .in_box         (lane_out_box),
    .in_row         (lane_out_row),
    .in_col         (lane_out_col),
    .in_width_m1    (lane_out_width_m1),
    .in_row_last    (lane_out_row_last),
    .room_request   (room_request),
    .room_release   (room_release),
    .room_box       (room_box),
    .room_row       (room_row),
    .room_width_m1  (room_width_m1),
    .room_valid     (room_valid),
    .room_base      (room_base),
    .pack_valid     (pack_valid),
    .pack_lane      (pack_lane),
    .pack_slot      (pack_slot),
    .pack_red       (pack_red),
    .pack_green     (pack_green),
    .pack_blue      (pack_blue),
    .pack_group_end (pack_group_end),
    .pack_row_last  (pack_row_last),
    .pack_addr      (pack_addr),
    .pack_words_m1  (pack_words_m1)
  );

  crf_out #(
    .LANES (LANES)
  ) u_out (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .lanes_done     (lanes_done),
    .room_request   (room_request),
    .room_release   (room_release),
    .room_box       (room_box),
    .room_row       (room_row),
    .room_width_m1  (room_width_m1),
    .room_valid     (room_valid),
    .room_base      (room_base),
    .pack_valid     (pack_valid),
    .pack_lane      (pack_lane),
    .pack_slot      (pack_slot),
    .pack_red       (pack_red),
    .pack_green     (pack_green),
    .pack_blue      (pack_blue),
    .pack_group_end (pack_group_end),
    .pack_row_last  (pack_row_last),
    .pack_addr      (pack_addr),
    .pack_words_m1  (pack_words_m1),
    .half_offer     (half_offer),
    .half_index     (half_index),
    .half_rows      (half_rows),
    .half_final     (half_final),
    .half_take      (half_take),
    .half_release   (half_release),
    .table_index    (table_index),
    .table_words_m1 (table_words_m1),
    .table_box      (table_box),
    .table_row      (table_row),
    .table_width_m1 (table_width_m1),
    .read_request   (read_request),
    .read_addr      (read_addr),
    .read_ready     (read_ready),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  crf_stream u_stream (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .cfg_format     (cfg_format),
    .half_offer     (half_offer),
    .half_index     (half_index),
    .half_rows      (half_rows),
    .half_final     (half_final),
    .half_take      (half_take),
    .half_release   (half_release),
    .table_index    (table_index),
    .table_words_m1 (table_words_m1),
    .table_box      (table_box),
    .table_row      (table_row),
    .table_width_m1 (table_width_m1),
    .read_request   (read_request),
    .read_addr      (read_addr),
    .read_ready     (read_ready),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .frame_done     (frame_done),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser)
  );

  // ---------------------------------------------------------------------------
  // Pass-through

  crf_pt u_pt (
    .clk       (core_clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .in_ctrl   (pt_in_ctrl),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data),
    .out_ctrl  (pt_out_ctrl)
  );

endmodule
