// Clock-domain crossing

module crf_cdc (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_async_n,
  input  logic         apb_rst_async_n,
  input  logic         scan_mode,

  // APB side
  input  logic [39:4]  reg_base,
  input  logic [13:4]  reg_width,
  input  logic [13:0]  reg_height,
  input  logic [23:4]  reg_stride,
  input  logic [6:0]   reg_box_count,
  input  logic [11:0]  reg_mean_r,
  input  logic [11:0]  reg_mean_g,
  input  logic [11:0]  reg_mean_b,
  input  logic [15:0]  reg_scale_r,
  input  logic [15:0]  reg_scale_g,
  input  logic [15:0]  reg_scale_b,
  input  logic         reg_format,
  input  logic [255:0] reg_box_words,
  input  logic [5:0]   reg_box_index,
  input  logic         start_request,
  input  logic         commit_request,
  input  logic         frame_busy,
  output logic         start_done,
  output logic         commit_done,
  output logic         done_event,
  output logic         axi_error_event,
  output logic         stray_beat_event,
  output logic         core_in_reset,
  output logic         frame_running,

  // Core side
  output logic [39:4]  cfg_base,
  output logic [13:4]  cfg_width,
  output logic [13:0]  cfg_height,
  output logic [23:4]  cfg_stride,
  output logic [6:0]   cfg_box_count,
  output logic [11:0]  cfg_mean_r,
  output logic [11:0]  cfg_mean_g,
  output logic [11:0]  cfg_mean_b,
  output logic [15:0]  cfg_scale_r,
  output logic [15:0]  cfg_scale_g,
  output logic [15:0]  cfg_scale_b,
  output logic         cfg_format,
  output logic         frame_start,
  input  logic         frame_done,
  output logic         box_wr_en,
  output logic [5:0]   box_wr_index,
  output logic [255:0] box_wr_data,
  input  logic         evt_axi_error,
  input  logic         evt_stray_beat
);

  logic core_alive_p;
  logic apb_alive_c;
  logic core_alive_q;
  logic apb_alive_q;
  logic live_p;
  logic live_c;
  logic frame_active_q;
  logic frame_owner_q;
  logic start_fire;
  logic start_load_q;
  logic commit_fire;
  logic frame_start_q;
  logic frame_unowned;

  // See the other domain's reset in each domain, asserted at once
  crf_reset_sync u_core_view (
    .clk         (pclk),
    .rst_async_n (core_rst_async_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_alive_p)
  );

  crf_reset_sync u_apb_view (
    .clk         (clk),
    .rst_async_n (apb_rst_async_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (apb_alive_c)
  );

  // Register each view once more in its own domain. A view asserts
  // asynchronously, and every cone that it qualifies must see it change at
  // the same edge (BUSY clear and ABORTED set, the START load). Both flops
  // keep no reset, so that a view stays high through the other reset.
  always_ff @(posedge pclk) begin
    core_alive_q <= core_alive_p;
  end

  always_ff @(posedge clk) begin
    apb_alive_q <= apb_alive_c;
  end

  // Keep every handshake idle while either side is in reset
  assign live_p = prst_n & core_alive_q;
  assign live_c = rst_n & apb_alive_q;

  assign core_in_reset = ~core_alive_q;

  // START request
  crf_cdc_request u_start (
    .src_clk     (pclk),
    .src_live    (live_p),
    .src_request (start_request),
    .src_done    (start_done),
    .dst_clk     (clk),
    .dst_live    (live_c),
    .dst_accept  (~frame_active_q),
    .dst_fire    (start_fire)
  );

  // Box commit request
  crf_cdc_request u_commit (
    .src_clk     (pclk),
    .src_live    (live_p),
    .src_request (commit_request),
    .src_done    (commit_done),
    .dst_clk     (clk),
    .dst_live    (live_c),
    .dst_accept  (~frame_active_q),
    .dst_fire    (commit_fire)
  );

  // Register the START fire once, and load every frame register from it.
  // The held APB registers stay stable for this extra cycle, because the
  // START transfer waits for the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_load_q <= 1'b0;
    end else begin
      start_load_q <= start_fire & apb_alive_q;
    end
  end

  // Track the running frame. It survives an APB reset, which only drops
  // its events, and the APB side refuses START and commit while it runs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      frame_owner_q  <= 1'b0;
    end else begin
      if (start_load_q) begin
        frame_active_q <= 1'b1;
      end else if (frame_done) begin
        frame_active_q <= 1'b0;
      end
      if (start_load_q) begin
        frame_owner_q <= 1'b1;
      end else if (frame_done || !apb_alive_q) begin
        frame_owner_q <= 1'b0;
      end
    end
  end

  assign frame_unowned = frame_active_q & ~frame_owner_q;

  // Show the running frame on the APB side
  crf_sync u_running_sync (
    .clk   (pclk),
    .clear (1'b0),
    .d     (frame_active_q),
    .q     (frame_running)
  );

  // Capture the frame configuration once at START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_base      <= '0;
      cfg_width     <= '0;
      cfg_height    <= '0;
      cfg_stride    <= '0;
      cfg_box_count <= '0;
      cfg_mean_r    <= '0;
      cfg_mean_g    <= '0;
      cfg_mean_b    <= '0;
      cfg_scale_r   <= 16'h4000;
      cfg_scale_g   <= 16'h4000;
      cfg_scale_b   <= 16'h4000;
      cfg_format    <= 1'b0;
    end else if (start_load_q) begin
      cfg_base      <= reg_base;
      cfg_width     <= reg_width;
      cfg_height    <= reg_height;
      cfg_stride    <= reg_stride;
      cfg_box_count <= reg_box_count;
      cfg_mean_r    <= reg_mean_r;
      cfg_mean_g    <= reg_mean_g;
      cfg_mean_b    <= reg_mean_b;
      cfg_scale_r   <= reg_scale_r;
      cfg_scale_g   <= reg_scale_g;
      cfg_scale_b   <= reg_scale_b;
      cfg_format    <= reg_format;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
    end else begin
      frame_start_q <= start_load_q;
    end
  end

  assign frame_start = frame_start_q;

  // Pass the held descriptor to the box store's pin flops
  assign box_wr_en    = commit_fire;
  assign box_wr_index = reg_box_index;
  assign box_wr_data  = reg_box_words;

  // Frame completion, taken on the APB side only while BUSY is set
  crf_cdc_event u_done (
    .src_clk    (clk),
    .src_live   (live_c),
    .src_pulse  (frame_done & frame_owner_q),
    .dst_clk    (pclk),
    .dst_live   (live_p),
    .dst_accept (frame_busy),
    .dst_pulse  (done_event)
  );

  // Read port events, dropped for a frame that lost its owner
  crf_cdc_event u_axi_error (
    .src_clk    (clk),
    .src_live   (live_c),
    .src_pulse  (evt_axi_error & ~frame_unowned),
    .dst_clk    (pclk),
    .dst_live   (live_p),
    .dst_accept (1'b1),
    .dst_pulse  (axi_error_event)
  );

  crf_cdc_event u_stray_beat (
    .src_clk    (clk),
    .src_live   (live_c),
    .src_pulse  (evt_stray_beat & ~frame_unowned),
    .dst_clk    (pclk),
    .dst_live   (live_p),
    .dst_accept (1'b1),
    .dst_pulse  (stray_beat_event)
  );

endmodule
