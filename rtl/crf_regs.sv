// APB registers

module crf_regs #(
  parameter int LANES = 4
) (
  input  logic         pclk,
  input  logic         prst_n,

  // APB slave
  input  logic         apb_psel,
  // The access phase needs no decode, because every transfer ends one
  // cycle after its decode or later. Address bits 1:0 select no byte.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // Crossing logic
  output logic [39:4]  reg_base,
  output logic [13:4]  reg_width,
  output logic [13:0]  reg_height,
  output logic [23:4]  reg_stride,
  output logic [6:0]   reg_box_count,
  output logic [11:0]  reg_mean_r,
  output logic [11:0]  reg_mean_g,
  output logic [11:0]  reg_mean_b,
  output logic [15:0]  reg_scale_r,
  output logic [15:0]  reg_scale_g,
  output logic [15:0]  reg_scale_b,
  output logic         reg_format,
  output logic [255:0] reg_box_words,
  output logic [5:0]   reg_box_index,
  output logic         start_request,
  output logic         commit_request,
  output logic         frame_busy,
  input  logic         start_done,
  input  logic         commit_done,
  input  logic         done_event,
  input  logic         axi_error_event,
  input  logic         stray_beat_event,
  input  logic         core_in_reset,
  input  logic         frame_running
);

  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDR_BOX_COUNT  = 10'h003;
  localparam logic [9:0] ADDR_BASE_LO    = 10'h004;
  localparam logic [9:0] ADDR_BASE_HI    = 10'h005;
  localparam logic [9:0] ADDR_WIDTH      = 10'h006;
  localparam logic [9:0] ADDR_HEIGHT     = 10'h007;
  localparam logic [9:0] ADDR_STRIDE     = 10'h008;
  localparam logic [9:0] ADDR_MEAN_R     = 10'h00C;
  localparam logic [9:0] ADDR_MEAN_G     = 10'h00D;
  localparam logic [9:0] ADDR_MEAN_B     = 10'h00E;
  localparam logic [9:0] ADDR_SCALE_R    = 10'h010;
  localparam logic [9:0] ADDR_SCALE_G    = 10'h011;
  localparam logic [9:0] ADDR_SCALE_B    = 10'h012;
  localparam logic [9:0] ADDR_FORMAT     = 10'h015;
  localparam logic [9:0] ADDR_BOX_COMMIT = 10'h028;
  localparam logic [9:0] ADDR_ID         = 10'h03F;
  localparam logic [31:0] ID_VALUE       = {24'h435246, 8'(LANES)};

  logic [9:0]  word_addr;
  logic        setup;
  logic        write;
  logic        frame_reg;
  logic        box_word;
  logic [2:0]  box_slot;
  logic        start_write;
  logic        commit_write;
  logic        size_zero;
  logic        refuse;
  logic        do_write;
  logic [31:0] read_data;

  logic        xfer_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        wait_start_q;
  logic        wait_commit_q;
  logic        irq_q;

  logic        busy_q;
  logic        done_q;
  logic        axi_error_q;
  logic        stray_beat_q;
  logic        aborted_q;
  logic [4:1]  irq_enable_q;
  logic [31:0] box_words_q [8];

  // Decode in the first cycle of a transfer. A transfer whose setup cycle
  // fell inside reset is decoded in its access cycle instead.
  assign setup     = apb_psel & ~xfer_q;
  assign write     = setup & apb_pwrite;
  assign word_addr = apb_paddr[11:2];
  assign box_word  = (word_addr[9:3] == 7'h04);
  assign box_slot  = word_addr[2:0];

  assign frame_reg = (word_addr == ADDR_BOX_COUNT)
                   | (word_addr == ADDR_BASE_LO)
                   | (word_addr == ADDR_BASE_HI)
                   | (word_addr == ADDR_WIDTH)
                   | (word_addr == ADDR_HEIGHT)
                   | (word_addr == ADDR_STRIDE)
                   | (word_addr == ADDR_MEAN_R)
                   | (word_addr == ADDR_MEAN_G)
                   | (word_addr == ADDR_MEAN_B)
                   | (word_addr == ADDR_SCALE_R)
                   | (word_addr == ADDR_SCALE_G)
                   | (word_addr == ADDR_SCALE_B)
                   | (word_addr == ADDR_FORMAT);

  assign start_write  = write & (word_addr == ADDR_CTRL) & apb_pwdata[0];
  assign commit_write = write & (word_addr == ADDR_BOX_COMMIT);

  // Refuse START and commit while any frame runs or the core is in reset,
  // START of an empty frame, and frame registers while BUSY. FRAME_RUNNING
  // without BUSY is a frame left over from an APB reset.
  assign size_zero = (reg_width == '0) | (reg_height == '0);

  assign refuse = ((start_write | commit_write) & (busy_q | frame_running | core_in_reset))
                | (start_write & size_zero)
                | (write & frame_reg & busy_q);

  assign do_write = write & ~refuse;

  // Transfer control
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      xfer_q        <= 1'b0;
      pready_q      <= 1'b0;
      pslverr_q     <= 1'b0;
      wait_start_q  <= 1'b0;
      wait_commit_q <= 1'b0;
    end else if (pready_q) begin
      xfer_q        <= 1'b0;
      pready_q      <= 1'b0;
      pslverr_q     <= 1'b0;
    end else if (wait_start_q | wait_commit_q) begin
      if (core_in_reset) begin
        wait_start_q  <= 1'b0;
        wait_commit_q <= 1'b0;
        pready_q      <= 1'b1;
        pslverr_q     <= 1'b1;
      end else if (start_done | commit_done) begin
        wait_start_q  <= 1'b0;
        wait_commit_q <= 1'b0;
        pready_q      <= 1'b1;
      end
    end else if (setup) begin
      xfer_q        <= 1'b1;
      wait_start_q  <= start_write & ~refuse;
      wait_commit_q <= commit_write & ~refuse;
      pready_q      <= ~((start_write | commit_write) & ~refuse);
      pslverr_q     <= refuse;
    end
  end

  // Read data
  always_comb begin
    read_data = 32'h0;
    case (word_addr)
      ADDR_STATUS:     read_data = {25'h0, frame_running, core_in_reset, aborted_q, stray_beat_q, axi_error_q, done_q, busy_q};
      ADDR_IRQ_ENABLE: read_data = {27'h0, irq_enable_q, 1'b0};
      ADDR_BOX_COUNT:  read_data = {25'h0, reg_box_count};
      ADDR_BASE_LO:    read_data = {reg_base[31:4], 4'h0};
      ADDR_BASE_HI:    read_data = {24'h0, reg_base[39:32]};
      ADDR_WIDTH:      read_data = {18'h0, reg_width, 4'h0};
      ADDR_HEIGHT:     read_data = {18'h0, reg_height};
      ADDR_STRIDE:     read_data = {8'h0, reg_stride, 4'h0};
      ADDR_MEAN_R:     read_data = {20'h0, reg_mean_r};
      ADDR_MEAN_G:     read_data = {20'h0, reg_mean_g};
      ADDR_MEAN_B:     read_data = {20'h0, reg_mean_b};
      ADDR_SCALE_R:    read_data = {16'h0, reg_scale_r};
      ADDR_SCALE_G:    read_data = {16'h0, reg_scale_g};
      ADDR_SCALE_B:    read_data = {16'h0, reg_scale_b};
      ADDR_FORMAT:     read_data = {31'h0, reg_format};
      ADDR_ID:         read_data = ID_VALUE;
      default: begin
        if (box_word) begin
          read_data = box_words_q[box_slot];
        end
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      prdata_q <= '0;
    end else if (setup && !apb_pwrite) begin
      prdata_q <= read_data;
    end
  end

  // Frame registers
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      irq_enable_q  <= '0;
      reg_box_count <= '0;
      reg_base      <= '0;
      reg_width     <= '0;
      reg_height    <= '0;
      reg_stride    <= '0;
      reg_mean_r    <= '0;
      reg_mean_g    <= '0;
      reg_mean_b    <= '0;
      reg_scale_r   <= 16'h4000;
      reg_scale_g   <= 16'h4000;
      reg_scale_b   <= 16'h4000;
      reg_format    <= 1'b0;
    end else if (do_write) begin
      case (word_addr)
        ADDR_IRQ_ENABLE: irq_enable_q      <= apb_pwdata[4:1];
        ADDR_BOX_COUNT:  reg_box_count     <= apb_pwdata[6:0];
        ADDR_BASE_LO:    reg_base[31:4]    <= apb_pwdata[31:4];
        ADDR_BASE_HI:    reg_base[39:32]   <= apb_pwdata[7:0];
        ADDR_WIDTH:      reg_width         <= apb_pwdata[13:4];
        ADDR_HEIGHT:     reg_height        <= apb_pwdata[13:0];
        ADDR_STRIDE:     reg_stride        <= apb_pwdata[23:4];
        ADDR_MEAN_R:     reg_mean_r        <= apb_pwdata[11:0];
        ADDR_MEAN_G:     reg_mean_g        <= apb_pwdata[11:0];
        ADDR_MEAN_B:     reg_mean_b        <= apb_pwdata[11:0];
        ADDR_SCALE_R:    reg_scale_r       <= apb_pwdata[15:0];
        ADDR_SCALE_G:    reg_scale_g       <= apb_pwdata[15:0];
        ADDR_SCALE_B:    reg_scale_b       <= apb_pwdata[15:0];
        ADDR_FORMAT:     reg_format        <= apb_pwdata[0];
        default: ;
      endcase
    end
  end

  // Staged descriptor and commit entry
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      for (int i = 0; i < 8; i++) begin
        box_words_q[i] <= '0;
      end
      reg_box_index <= '0;
    end else if (do_write) begin
      if (box_word) begin
        box_words_q[box_slot] <= apb_pwdata;
      end
      if (word_addr == ADDR_BOX_COMMIT) begin
        reg_box_index <= apb_pwdata[5:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reg_box_words[32*i +: 32] = box_words_q[i];
    end
  end

  // Status. An event wins over a clear in the same cycle.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      busy_q       <= 1'b0;
      done_q       <= 1'b0;
      axi_error_q  <= 1'b0;
      stray_beat_q <= 1'b0;
      aborted_q    <= 1'b0;
    end else begin
      if (core_in_reset || done_event) begin
        busy_q <= 1'b0;
      end else if (start_done) begin
        busy_q <= 1'b1;
      end
      if (done_event) begin
        done_q <= 1'b1;
      end else if (do_write && word_addr == ADDR_STATUS && apb_pwdata[1]) begin
        done_q <= 1'b0;
      end
      if (axi_error_event) begin
        axi_error_q <= 1'b1;
      end else if (do_write && word_addr == ADDR_STATUS && apb_pwdata[2]) begin
        axi_error_q <= 1'b0;
      end
      if (stray_beat_event) begin
        stray_beat_q <= 1'b1;
      end else if (do_write && word_addr == ADDR_STATUS && apb_pwdata[3]) begin
        stray_beat_q <= 1'b0;
      end
      if (core_in_reset && busy_q) begin
        aborted_q <= 1'b1;
      end else if (do_write && word_addr == ADDR_STATUS && apb_pwdata[4]) begin
        aborted_q <= 1'b0;
      end
    end
  end

  // Interrupt
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |({aborted_q, stray_beat_q, axi_error_q, done_q} & irq_enable_q);
    end
  end

  assign start_request  = wait_start_q;
  assign commit_request = wait_commit_q;
  assign frame_busy     = busy_q;

  // Hold the port outputs low from the moment the APB reset is asserted
  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q & prst_n;
  assign apb_pslverr = pslverr_q & prst_n;
  assign irq         = irq_q & prst_n;

endmodule
