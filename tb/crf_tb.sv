// Ulverston-CRF testbench

module crf_tb;
  import crf_tb_pkg::*;

  // APB clock of most runs, and the periods that the random and registers runs draw from
  localparam real APB_PERIOD = 5.0;
  localparam real APB_PHASE = 1.3;
  localparam int  APB_PERIOD_MAX_PS = 20000;

  // Memory latency and rvalid gaps of the random, edges and backpressure runs
  localparam int  LATENCY_MIN = 1;
  localparam int  LATENCY_MAX = 250;
  localparam int  GAP_PERCENT = 20;

  // Cycles that the backpressure run holds each beat with pad bytes
  localparam int  PAD_HOLD = 4;

  // Run settings
  string       test_name;
  string       case_name;
  string       case_folder;
  real         core_period;
  longint      cycle_limit;

  // Case files
  logic [63:0] frame_words [9];
  logic [63:0] setup_words [1024];
  int          setup_length;
  int          box_count;
  int          total_beats;

  // Bench state
  int          errors;
  int          lanes;
  logic [31:0] irq_enable;
  realtime     start_time;
  int          error_beats_at_start;
  int          rlast_faults_at_start;
  longint      core_cycles;
  longint      last_progress;
  longint      progress_cycle;

  // Clocks and resets
  logic core_clk;
  logic pclk;
  logic core_rst_n;
  logic presetn;

  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  real apb_period = 0.0;
  real apb_phase;

  // Draw the APB period in steps of 2 ps, so that each half is a whole number of picoseconds, and the
  // phase of the first edge anywhere in the period
  initial begin
    string       name;
    int          seed;
    logic [31:0] state;
    apb_period = APB_PERIOD;
    apb_phase = APB_PHASE;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    if (name == "random" || name == "registers") begin
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      state = next_state(seed_state(seed, 4));
      apb_period = APB_PERIOD + 0.002 * real'(state % 32'((APB_PERIOD_MAX_PS - 5000) / 2 + 1));
      state = next_state(state);
      apb_phase = 0.001 * real'(state % 32'($rtoi(apb_period * 1000.0 + 0.5)));
    end
    pclk = 1'b0;
    #(apb_phase);
    forever begin
      pclk = 1'b1;
      #(apb_period / 2.0);
      pclk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // Design ports
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;
  logic         pt_in_valid;
  logic [255:0] pt_in_data;
  logic [31:0]  pt_in_ctrl;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic [31:0]  pt_out_ctrl;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  int apb_errors;
  int memory_errors;
  int stream_errors;
  int passthrough_errors;

  ulverston_crf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_in_ctrl    (pt_in_ctrl),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_ctrl   (pt_out_ctrl),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq)
  );

  crf_tb_apb_driver u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr),
    .irq     (irq),
    .errors  (apb_errors)
  );

  crf_tb_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .errors  (memory_errors)
  );

  crf_tb_stream_sink u_sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser),
    .errors (stream_errors)
  );

  crf_tb_passthrough u_pt (
    .clk       (core_clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .in_ctrl   (pt_in_ctrl),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data),
    .out_ctrl  (pt_out_ctrl),
    .errors    (passthrough_errors)
  );

  // Reporting
  function automatic void note(input string message);
    $display("%10.1f ns  %s", $realtime, message);
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%0.3f ns  %s: %s", $realtime, test_name, message);
  endtask

  function automatic int total_errors();
    return errors + apb_errors + memory_errors + stream_errors + passthrough_errors;
  endfunction

  task automatic finish_run();
    note($sformatf("pass-through: %0d cycles checked, %0d with valid", u_pt.words_checked, u_pt.valid_words));
    note($sformatf("stream: %0d beats accepted, %0d cycles held by tready", u_sink.beats_accepted,
                   u_sink.stalled_cycles));
    note($sformatf("stream: %0d pad bytes compared, %0d of them 0x80", u_sink.pad_bytes, u_sink.zero_point_bytes));
    note($sformatf("memory: %0d bursts, at most %0d outstanding, %0d beats, %0d with SLVERR, %0d gap cycles",
                   u_memory.accepted_bursts, u_memory.peak_outstanding, u_memory.accepted_beats,
                   u_memory.error_beats, u_memory.gap_cycles));
    note($sformatf("memory: latency %0d to %0d core cycles drawn", u_memory.shortest_latency,
                   u_memory.longest_latency));
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog: a cycle limit for the run and a limit without any progress
  always @(posedge core_clk) begin
    longint progress;
    core_cycles++;
    progress = u_sink.beats_accepted + longint'(u_memory.accepted_beats) + longint'(u_memory.accepted_bursts) +
               longint'(u_apb.transfers);
    if (progress != last_progress) begin
      last_progress = progress;
      progress_cycle = core_cycles;
    end
    if (core_cycles > cycle_limit || core_cycles - progress_cycle > 20000) begin
      fail($sformatf("watchdog after %0d core cycles, last progress at cycle %0d", core_cycles, progress_cycle));
      note($sformatf("%0d of %0d beats, %0d bursts and %0d beats taken from memory, %0d bursts outstanding",
                     u_sink.beats_done, total_beats, u_memory.accepted_bursts, u_memory.accepted_beats,
                     u_memory.outstanding));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Scan outputs stay at 0 in functional mode
  always @(posedge core_clk)
    if (core_cycles > 20 && scan_out !== 8'h00)
      fail($sformatf("scan_out %b with scan_mode 0", scan_out));

  // APB access helpers
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          slave_error;
    int          waits;
    u_apb.transfer(1'b1, address, data, unused, slave_error, waits);
    if (slave_error)
      fail($sformatf("write of %08h to %03h ended with PSLVERR", data, address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string reason);
    logic [31:0] unused;
    bit          slave_error;
    int          waits;
    u_apb.transfer(1'b1, address, data, unused, slave_error, waits);
    if (!slave_error)
      fail($sformatf("write of %08h to %03h (%s) ended without PSLVERR", data, address, reason));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    int waits;
    u_apb.transfer(1'b0, address, '0, data, slave_error, waits);
    if (slave_error)
      fail($sformatf("read of %03h ended with PSLVERR", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data,
                     expected, mask));
  endtask

  // Poll STATUS until all bits of want are as in value, for at most a number of reads
  task automatic poll_status(input logic [31:0] want, input logic [31:0] value, input int reads,
                             input string what, output logic [31:0] status);
    for (int n = 0; n < reads; n++) begin
      read_register(STATUS, status);
      if ((status & want) == value)
        return;
    end
    fail($sformatf("%s: STATUS reads %08h after %0d reads", what, status, reads));
  endtask

  // Check irq against STATUS once the interrupt flop has followed
  task automatic check_irq(input logic [31:0] status, input string what);
    logic expected;
    repeat (3) @(posedge pclk);
    expected = |(status & irq_enable & STICKY);
    if (irq !== expected)
      fail($sformatf("%s: irq %b with STATUS %08h and IRQ_ENABLE %08h", what, irq, status, irq_enable));
  endtask

  task automatic set_irq_enable(input logic [31:0] value);
    irq_enable = value;
    write_register(IRQ_ENABLE, value);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Find the cases beside this file's tb folder, not in the working folder. A patched copy of the testbench
  // runs from the project's root and must read the cases that its own generator wrote.
  function automatic string case_root();
    string path;
    int    slashes;
    path = `__FILE__;
    slashes = 0;
    for (int n = path.len() - 1; n >= 0; n--) begin
      if (path[n] == "/") begin
        slashes++;
        if (slashes == 2)
          return {path.substr(0, n), "tests/cases"};
      end
    end
    return (slashes == 1) ? "tests/cases" : "../tests/cases";
  endfunction

  // Case files
  task automatic load_case();
    int file;
    case_folder = {case_root(), "/", case_name};
    foreach (frame_words[n])
      frame_words[n] = '0;
    file = $fopen({case_folder, "/frame.memh"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s not found under %s", case_name, case_root()));
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    $readmemh({case_folder, "/frame.memh"}, frame_words);
    foreach (setup_words[n])
      setup_words[n] = '1;
    $readmemh({case_folder, "/setup.memh"}, setup_words);
    setup_length = 0;
    while (setup_length < $size(setup_words) && setup_words[setup_length] !== '1)
      setup_length++;
    box_count = int'(frame_words[4]);
    total_beats = int'(frame_words[5]);
    u_sink.load(case_folder, box_count, total_beats);

    u_memory.frame_base = frame_words[0][39:0];
    u_memory.frame_width = longint'(frame_words[1]);
    u_memory.frame_height = longint'(frame_words[2]);
    u_memory.line_stride = longint'(frame_words[3]);
    u_memory.error_low = frame_words[6][39:0];
    u_memory.error_high = frame_words[7][39:0];
    note($sformatf("case %s: frame %0d x %0d at %010h, %0d boxes, %0d beats, %0d setup writes", case_name,
                   frame_words[1], frame_words[2], frame_words[0], box_count, total_beats, setup_length));
  endtask

  // Program the frame registers and the boxes of the case
  task automatic program_case();
    logic [63:0] word;
    note($sformatf("programming %0d registers and boxes", setup_length));
    for (int n = 0; n < setup_length; n++) begin
      word = setup_words[n];
      if (word[63:32] > 32'hFFF)
        fail($sformatf("setup.memh line %0d: address %08h", n, word[63:32]));
      write_register(word[43:32], word[31:0]);
    end
  endtask

  // Program the frame registers alone, leaving the box store as it is
  task automatic program_frame_registers();
    logic [63:0] word;
    for (int n = 0; n < setup_length; n++) begin
      word = setup_words[n];
      if (word[43:32] < BOX_WORD0)
        write_register(word[43:32], word[31:0]);
    end
  endtask

  // Look up the value that the case writes to a register
  function automatic logic [31:0] case_value(input logic [11:0] address);
    logic [31:0] value;
    value = '0;
    for (int n = 0; n < setup_length; n++)
      if (setup_words[n][43:32] == address)
        value = setup_words[n][31:0];
    return value;
  endfunction

  // Stage the descriptor that the case commits to an entry
  task automatic stage_case_box(input int entry);
    logic [31:0] staged [8];
    logic [11:0] address;
    foreach (staged[w])
      staged[w] = '0;
    for (int n = 0; n < setup_length; n++) begin
      address = setup_words[n][43:32];
      if (address >= BOX_WORD0 && address < BOX_COMMIT)
        staged[(address - BOX_WORD0) / 4] = setup_words[n][31:0];
      if (address == BOX_COMMIT && int'(setup_words[n][31:0]) == entry) begin
        for (int w = 0; w < 8; w++)
          write_register(BOX_WORD0 + 12'(4 * w), staged[w]);
        return;
      end
    end
    fail($sformatf("the case commits no box to entry %0d", entry));
  endtask

  // Frame steps
  task automatic start_frame();
    logic [31:0] status;
    u_sink.arm();
    error_beats_at_start = u_memory.error_beats;
    rlast_faults_at_start = u_memory.rlast_faults;
    write_register(CTRL, 32'h1);
    start_time = u_apb.setup_time;
    note("START accepted");
    read_register(STATUS, status);
    if (box_count > 0 && !u_sink.complete && (status & BUSY) == 0)
      fail($sformatf("BUSY clear after START, STATUS %08h", status));
  endtask

  task automatic wait_frame_end();
    logic [31:0] status;
    int          reported;
    reported = 0;
    while (!u_sink.complete) begin
      repeat (64) @(posedge pclk);
      if (u_sink.complete)
        break;
      read_register(STATUS, status);
      if (!u_sink.complete && (status & DONE) != 0)
        fail($sformatf("DONE set before the last beat, STATUS %08h", status));
      if (!u_sink.complete && (status & BUSY) == 0)
        fail($sformatf("BUSY clear before the last beat, STATUS %08h", status));
      if (!u_sink.complete && (status & FRAME_RUNNING) == 0)
        fail($sformatf("FRAME_RUNNING clear before the last beat, STATUS %08h", status));
      if (u_sink.beats_done >= reported + total_beats / 4 && u_sink.beats_done < total_beats) begin
        reported = u_sink.beats_done;
        note($sformatf("%0d of %0d beats", u_sink.beats_done, total_beats));
      end
    end
    note($sformatf("last beat after %0.0f core cycles", (u_sink.last_beat_time - start_time) / core_period));
  endtask

  // End a frame: DONE and the error bits that this frame should have set, irq, then clear them
  task automatic finish_frame();
    logic [31:0] status;
    logic [31:0] expected;
    wait_frame_end();
    poll_status(DONE, DONE, 20, "DONE after the last beat", status);
    poll_status(FRAME_RUNNING, 32'h0, 8, "FRAME_RUNNING after the last beat", status);
    expected = DONE;
    if (u_memory.error_beats > error_beats_at_start || u_memory.rlast_faults > rlast_faults_at_start)
      expected |= AXI_ERROR;
    if (status !== expected)
      fail($sformatf("STATUS %08h at the end of the frame, expected %08h", status, expected));
    check_irq(status, "end of frame");
    write_register(STATUS, status & STICKY);
    check_register(STATUS, 32'h0, '1, "STATUS after clearing");
    check_irq(32'h0, "after clearing STATUS");
  endtask

  task automatic run_frame();
    start_frame();
    finish_frame();
  endtask

  // Register values after presetn. FRAME_RUNNING follows the core domain, so it is left to the caller.
  task automatic check_defaults(input string what);
    check_register(STATUS, 32'h0, ~FRAME_RUNNING, what);
    check_register(IRQ_ENABLE, 32'h0, '1, what);
    check_register(BOX_COUNT, 32'h0, '1, what);
    check_register(FRAME_BASE_LO, 32'h0, '1, what);
    check_register(FRAME_BASE_HI, 32'h0, '1, what);
    check_register(FRAME_WIDTH, 32'h0, '1, what);
    check_register(FRAME_HEIGHT, 32'h0, '1, what);
    check_register(LINE_STRIDE, 32'h0, '1, what);
    check_register(MEAN_R, 32'h0, '1, what);
    check_register(MEAN_G, 32'h0, '1, what);
    check_register(MEAN_B, 32'h0, '1, what);
    check_register(SCALE_R, 32'h4000, '1, what);
    check_register(SCALE_G, 32'h4000, '1, what);
    check_register(SCALE_B, 32'h4000, '1, what);
    for (int w = 0; w < 8; w++)
      check_register(BOX_WORD0 + 12'(4 * w), 32'h0, '1, what);
    check_register(ID, {ID_CODE, 8'(lanes)}, '1, what);
  endtask

  // Assert the core reset between core clock edges, asynchronously to both clocks
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
  endtask

  // Release a reset early in a pclk cycle, so that the next transfer starts in the first cycle after it
  task automatic release_core_reset();
    @(posedge pclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Release the core reset at a delay after a pclk edge, and offer a stray read beat for the first core
  // cycle after it or a number of cycles later
  task automatic release_core_reset_with_stray(input real delay, input int cycles);
    @(posedge pclk);
    #(delay);
    core_rst_n = 1'b1;
    if (cycles > 0) begin
      repeat (cycles) @(posedge core_clk);
      #(core_period * 0.25);
    end
    u_memory.offer_stray();
  endtask

  task automatic wait_stray_taken(input int stray_beats, input string what);
    int bound;
    bound = 0;
    while (u_memory.stray_beats == stray_beats && bound < 200) begin
      @(posedge core_clk);
      bound++;
    end
    if (u_memory.stray_beats == stray_beats)
      fail($sformatf("%s not taken in 200 core cycles", what));
  endtask

  task automatic assert_apb_reset();
    @(posedge pclk);
    #(apb_period * 0.22);
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    @(posedge pclk);
    #(apb_period * 0.22);
    presetn = 1'b1;
  endtask

  // Both resets from the start, then an access in the first pclk cycle after presetn
  task automatic initial_reset();
    logic [31:0] id;
    logic [31:0] status;
    #0.2;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    wait_core_cycles(10);
    release_core_reset();
    repeat (3) @(posedge pclk);
    release_apb_reset();
    read_register(ID, id);
    if (id[31:8] !== ID_CODE)
      fail($sformatf("ID %08h in the first access after presetn", id));
    lanes = int'(id[7:0]);
    if (lanes < 3 || lanes > 5)
      fail($sformatf("ID gives %0d lanes", lanes));
    poll_status('1, 32'h0, 10, "STATUS after reset", status);
    note($sformatf("out of reset, ID %08h, %0d lanes", id, lanes));
  endtask

  // Tests

  task automatic test_workload();
    int    pixels;
    real   cycles;
    program_case();
    set_irq_enable(DONE);
    run_frame();
    pixels = u_sink.output_pixels();
    cycles = (u_sink.last_beat_time - start_time) / core_period;
    note($sformatf("%0d output pixels in %0.0f core cycles from the START write, %0d lanes", pixels, cycles, lanes));
    $display("FIGURE pixels_per_lane_cycle %0.4f", real'(pixels) / (real'(lanes) * cycles));
    $display("FIGURE cycles %0d", longint'(cycles + 0.5));
  endtask

  // Draw each burst's latency from the stated range and leave seeded gaps in rvalid. Plusargs can set
  // other values, to repeat a run against other memory timing.
  task automatic vary_memory(input int gap_percent);
    u_memory.latency_min = LATENCY_MIN;
    u_memory.latency_max = LATENCY_MAX;
    u_memory.gap_percent = gap_percent;
    void'($value$plusargs("latency_min=%d", u_memory.latency_min));
    void'($value$plusargs("latency_max=%d", u_memory.latency_max));
    void'($value$plusargs("gap_percent=%d", u_memory.gap_percent));
    note($sformatf("memory latency %0d to %0d core cycles a burst, rvalid gaps %0d%%", u_memory.latency_min,
                   u_memory.latency_max, u_memory.gap_percent));
  endtask

  task automatic test_frame();
    program_case();
    run_frame();
  endtask

  task automatic test_backpressure();
    u_sink.ready_percent = 60;
    u_memory.arready_percent = 70;
    vary_memory(30);
    note("random tready, rvalid gaps and arready");
    program_case();
    run_frame();
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    bit          slave_error;
    int          waits;
    int          bound;

    program_case();
    set_irq_enable(ABORTED);
    u_sink.stop_mid_packet = 1'b1;
    start_frame();

    // Stop the stream in the middle of a packet, then wait for bursts in flight
    wait (u_sink.stall || u_sink.complete);
    bound = 0;
    while (u_memory.outstanding == 0 && bound < 3000) begin
      @(posedge core_clk);
      bound++;
    end

    // Failing that, let the stream go and take the first cycle with a burst in flight
    if (u_memory.outstanding == 0) begin
      note("no burst in flight with the stream stopped, waiting for one with the stream running");
      u_sink.stall = 1'b0;
      while (u_memory.outstanding == 0 && !u_sink.complete)
        @(posedge core_clk);
    end
    if (u_sink.complete)
      fail("the frame ended before the core reset");
    assert_core_reset();
    note($sformatf("core_rst_n asserted with %0d bursts outstanding, packet of box %0d row %0d %s", u_memory.outstanding,
                   u_sink.packet_box, u_sink.packet_row,
                   u_sink.in_packet ? $sformatf("cut after %0d beats", u_sink.packet_beat) : "not started"));

    // Abort seen on the APB side while the core is in reset
    poll_status(CORE_IN_RESET | ABORTED | BUSY | FRAME_RUNNING, CORE_IN_RESET | ABORTED, 12, "abort in core reset",
                status);
    if ((status & ~AXI_ERROR) !== (CORE_IN_RESET | ABORTED))
      fail($sformatf("STATUS %08h in core reset, expected CORE_IN_RESET and ABORTED", status));
    check_irq(status, "ABORTED");
    write_refused(CTRL, 32'h1, "START while CORE_IN_RESET");
    write_register(CTRL, 32'h0);
    write_register(CTRL, 32'hFFFFFFFE);
    for (int w = 0; w < 8; w++)
      write_register(BOX_WORD0 + 12'(4 * w), 32'hDEAD0000 | 32'(w));
    write_refused(BOX_COMMIT, 32'h0, "BOX_COMMIT while CORE_IN_RESET");
    check_register(MEAN_R, case_value(MEAN_R), '1, "MEAN_R in core reset");
    check_register(SCALE_B, case_value(SCALE_B), '1, "SCALE_B in core reset");
    check_register(BOX_WORD0 + 12'h4, 32'hDEAD0001, 32'h1FFFFFFF, "BOX_WORD1 in core reset");
    wait_core_cycles(20);

    // Release between edges, then access in the first pclk cycle after
    release_core_reset();
    u_apb.transfer(1'b0, STATUS, '0, status, slave_error, waits);
    if (slave_error)
      fail("first access after core_rst_n rose ended with PSLVERR");
    if ((status & ~(CORE_IN_RESET | AXI_ERROR)) !== ABORTED)
      fail($sformatf("STATUS %08h in the first access after core_rst_n rose", status));
    poll_status(CORE_IN_RESET, 32'h0, 10, "CORE_IN_RESET clears", status);
    write_register(STATUS, STICKY);
    check_register(STATUS, 32'h0, '1, "STATUS after clearing ABORTED");
    check_irq(32'h0, "after clearing ABORTED");

    // The whole frame again from the box store that the reset kept
    note("restarting the frame");
    run_frame();

    // A core reset while idle aborts nothing
    assert_core_reset();
    poll_status(CORE_IN_RESET, CORE_IN_RESET, 12, "core reset while idle", status);
    if (status !== CORE_IN_RESET)
      fail($sformatf("STATUS %08h in a core reset while idle", status));
    wait_core_cycles(30);
    release_core_reset();
    poll_status('1, 32'h0, 12, "after a core reset while idle", status);

    // Stray beats from the first core cycle after the release to the sixteenth, with the release in each
    // core cycle of the pclk period. None of the release times falls on a rising edge of either clock.
    note("stray beats after core resets");
    for (int phase = 0; phase < 5; phase++) begin
      for (int cycles = 0; cycles < 16; cycles++) begin
        bit enable_first;
        int stray_beats;
        enable_first = (cycles % 2 == 0);
        set_irq_enable(enable_first ? STRAY_BEAT : 32'h0);
        stray_beats = u_memory.stray_beats;
        assert_core_reset();
        wait_core_cycles(20);
        release_core_reset_with_stray(0.05 + phase, cycles);
        wait_stray_taken(stray_beats, $sformatf("stray beat %0d cycles after a release %0.2f ns after a pclk edge",
                                                cycles, 0.05 + phase));
        poll_status(STRAY_BEAT | CORE_IN_RESET, STRAY_BEAT, 12, "STRAY_BEAT after a stray beat at the release",
                    status);
        if (status !== STRAY_BEAT)
          fail($sformatf("STATUS %08h after a stray beat %0d cycles after a release %0.2f ns after a pclk edge",
                         status, cycles, 0.05 + phase));
        check_irq(status, "STRAY_BEAT after a release");
        if (!enable_first) begin
          set_irq_enable(STRAY_BEAT);
          check_irq(status, "STRAY_BEAT after a release, enabled afterwards");
        end
        write_register(STATUS, STRAY_BEAT);
        check_register(STATUS, 32'h0, '1, "STATUS after clearing STRAY_BEAT");
        check_irq(32'h0, "after clearing STRAY_BEAT");
      end
      note($sformatf("16 stray beats after releases %0.2f ns after a pclk edge", 0.05 + phase));
    end

    // A stray beat in the first cycle after core_rst_n rises while presetn is still low may be dropped, but
    // must not block the next one
    note("stray beats while presetn is low");
    for (int phase = 0; phase < 5; phase++) begin
      int stray_beats;
      assert_apb_reset();
      irq_enable = '0;
      assert_core_reset();
      wait_core_cycles(20);
      stray_beats = u_memory.stray_beats;
      release_core_reset_with_stray(0.05 + phase, 0);
      wait_stray_taken(stray_beats, "stray beat while presetn is low");
      repeat (phase) @(posedge pclk);
      release_apb_reset();
      repeat (30) @(posedge pclk);
      write_register(STATUS, STICKY);
      check_register(STATUS, 32'h0, '1, "STATUS after presetn and clearing");
      set_irq_enable(STRAY_BEAT);
      stray_beats = u_memory.stray_beats;
      u_memory.stray_request = 1'b1;
      wait_stray_taken(stray_beats, "stray beat after presetn");
      poll_status(STRAY_BEAT, STRAY_BEAT, 12, "STRAY_BEAT after a stray beat while presetn was low", status);
      check_irq(status, "STRAY_BEAT after presetn");
      write_register(STATUS, STRAY_BEAT);
      check_register(STATUS, 32'h0, '1, "STATUS after clearing STRAY_BEAT");
    end

    // Restore the registers that presetn cleared
    program_frame_registers();

    // A frame after the stray beats
    note("frame after the stray beats");
    set_irq_enable(DONE);
    run_frame();
  endtask

  task automatic test_commit_reset();
    logic [31:0] status;
    logic [31:0] data;
    bit          slave_error;
    int          waits;

    program_case();

    // Core resets while idle abort nothing. Each falls at a later time in a BOX_COMMIT, which must end
    // with PSLVERR if it was still waiting three pclk cycles after the reset fell. The entry is staged with its own descriptor, so that either
    // outcome the interface allows leaves the frame's boxes as they were.
    note("core resets during a BOX_COMMIT");
    stage_case_box(box_count - 1);
    for (int step = 0; step < 32; step++) begin
      realtime reset_time;
      fork
        u_apb.transfer(1'b1, BOX_COMMIT, 32'(box_count - 1), data, slave_error, waits);
        begin
          @(posedge apb_penable);
          #(0.3 + 0.5 * step);
          core_rst_n = 1'b0;
          reset_time = $realtime;
        end
      join
      // The core may have written the entry before the reset, and its acknowledge then reaches the APB
      // side up to three pclk cycles after core_rst_n fell
      if (u_apb.end_time > reset_time + 3 * apb_period && !slave_error)
        fail($sformatf("BOX_COMMIT waiting when core_rst_n fell %0.1f ns into its access phase ended %0.1f ns later, %s",
                       0.3 + 0.5 * step, u_apb.end_time - reset_time,
                       $sformatf("after %0d wait states, without PSLVERR", waits)));
      if (u_apb.end_time < reset_time && slave_error)
        fail($sformatf("BOX_COMMIT ended with PSLVERR before core_rst_n fell, %0.1f ns into its access phase",
                       0.3 + 0.5 * step));
      poll_status(CORE_IN_RESET, CORE_IN_RESET, 12, "core reset while idle", status);
      if (status !== CORE_IN_RESET)
        fail($sformatf("STATUS %08h in a core reset while idle", status));
      wait_core_cycles(20);
      release_core_reset();
      poll_status('1, 32'h0, 12, "after a core reset while idle", status);
      if (step % 8 == 7)
        note($sformatf("%0d BOX_COMMITs cut, the last after %0d wait states", step + 1, waits));
    end

    // START and BOX_COMMIT in the first pclk cycle after the release end with PSLVERR, as CORE_IN_RESET
    // still reads 1, and work once it reads 0
    note("START and BOX_COMMIT right after a core reset");
    for (int kind = 0; kind < 2; kind++) begin
      assert_core_reset();
      wait_core_cycles(20);
      release_core_reset();
      if (kind == 0)
        write_refused(BOX_COMMIT, 32'(box_count - 1), "BOX_COMMIT in the first pclk cycle after core_rst_n rose");
      else
        write_refused(CTRL, 32'h1, "START in the first pclk cycle after core_rst_n rose");
      poll_status('1, 32'h0, 12, "after the core reset", status);
    end
    write_register(BOX_COMMIT, 32'(box_count - 1));

    // The entries hold the case's boxes
    note("frame after the cut commits");
    set_irq_enable(DONE);
    run_frame();
  endtask

  task automatic test_apb_reset();
    logic [31:0] status;
    int          bursts;
    int          error_beats;
    int          beats;
    int          bound;

    // Leave DONE set and enabled, so that irq is high when presetn falls
    u_memory.error_low = '0;
    u_memory.error_high = '0;
    program_case();
    set_irq_enable(DONE);
    start_frame();
    wait_frame_end();
    poll_status(DONE, DONE, 20, "DONE of the first frame", status);

    // Answer every beat of the next frame with SLVERR, so that AXI_ERROR events keep coming after presetn.
    // The small frame is read well ahead of its stream, so the stream is held and presetn is asserted
    // soon after the first read beats.
    u_memory.error_low = u_memory.frame_base;
    u_memory.error_high = '1;
    u_sink.stall = 1'b1;
    u_sink.arm();
    beats = u_memory.accepted_beats;
    write_register(CTRL, 32'h1);
    wait (u_memory.accepted_beats >= beats + 4);
    if (irq !== 1'b1)
      fail("irq low before presetn with DONE set and enabled");
    assert_apb_reset();
    note($sformatf("presetn asserted after %0d read beats of the frame, stream held",
                   u_memory.accepted_beats - beats));
    repeat (5) @(posedge pclk);
    release_apb_reset();
    error_beats = u_memory.error_beats;
    check_register(STATUS, 32'h0, ~FRAME_RUNNING, "first access after presetn rose");
    check_defaults("register after presetn");
    irq_enable = '0;

    // The old frame shows as FRAME_RUNNING without BUSY
    poll_status(FRAME_RUNNING, FRAME_RUNNING, 8, "FRAME_RUNNING while the old frame runs", status);
    if (status !== FRAME_RUNNING)
      fail($sformatf("STATUS %08h while the old frame runs, expected FRAME_RUNNING alone", status));

    // Refuse START and BOX_COMMIT while it runs; CTRL with bit 0 clear is still accepted
    note("START and BOX_COMMIT while the old frame runs");
    program_frame_registers();
    set_irq_enable(STICKY);
    write_register(CTRL, 32'h0);
    write_refused(CTRL, 32'h1, "START while the old frame runs");
    for (int w = 0; w < 8; w++)
      write_register(BOX_WORD0 + 12'(4 * w), 32'h00C0FFEE ^ 32'(w << 20));
    write_refused(BOX_COMMIT, 32'h0, "BOX_COMMIT while the old frame runs");
    write_refused(BOX_COMMIT, 32'(box_count - 1), "BOX_COMMIT while the old frame runs");
    check_register(STATUS, FRAME_RUNNING, '1, "STATUS after the refused START and BOX_COMMIT");

    // Send a stray beat once the old frame has no burst outstanding
    u_memory.stray_request = 1'b1;
    bound = 0;
    while (u_memory.stray_request && bound < 3000) begin
      @(posedge core_clk);
      bound++;
    end
    if (u_memory.stray_request)
      fail("the stray beat was not taken while the old frame held its stream");
    else
      note("stray beat taken while the old frame runs");

    // Its AXI_ERROR and STRAY_BEAT events are dropped
    wait_core_cycles(300);
    check_register(STATUS, FRAME_RUNNING, '1, "STATUS with the old frame's events dropped");
    check_irq(32'h0, "with the old frame's events dropped");

    // The old frame ends bit-exact, and its DONE is dropped too
    u_sink.stall = 1'b0;
    wait (u_sink.complete);
    note($sformatf("old frame ended, %0d SLVERR beats after presetn", u_memory.error_beats - error_beats));
    if (u_memory.error_beats == error_beats)
      fail("no SLVERR beat came after presetn");
    u_memory.error_low = '0;
    u_memory.error_high = '0;
    poll_status(FRAME_RUNNING, 32'h0, 8, "FRAME_RUNNING after the old frame ended", status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after the old frame ended, expected 0", status));
    check_irq(32'h0, "after the old frame ended");

    // The refused START left no frame behind
    bursts = u_memory.accepted_bursts;
    wait_core_cycles(1500);
    if (u_memory.accepted_bursts != bursts)
      fail("memory read after the old frame ended, with no START accepted");
    check_register(STATUS, 32'h0, '1, "STATUS after the refused START");

    // A new START runs from the box store that the refused commits left alone
    note("new frame after the old one");
    run_frame();
  endtask

  task automatic test_axi_error();
    logic [31:0] status;
    int          beats;
    int          bound;
    if (u_memory.error_high <= u_memory.error_low)
      fail("the case has no error range");
    program_case();
    set_irq_enable(AXI_ERROR);
    start_frame();

    // AXI_ERROR and irq during the frame, which still completes bit-exact
    wait (u_memory.error_beats > error_beats_at_start || u_sink.complete);
    if (u_memory.error_beats == error_beats_at_start)
      fail("no beat in the error range was read");
    poll_status(AXI_ERROR, AXI_ERROR, 10, "AXI_ERROR after an SLVERR beat", status);
    note("SLVERR beat taken, AXI_ERROR set");
    check_irq(status, "AXI_ERROR");
    finish_frame();

    // A stray beat with no burst outstanding
    bound = 0;
    while (u_memory.outstanding != 0 && bound < 2000) begin
      @(posedge core_clk);
      bound++;
    end
    if (u_memory.outstanding != 0)
      fail("bursts still outstanding after the frame");
    set_irq_enable(STRAY_BEAT);
    u_memory.stray_request = 1'b1;
    bound = 0;
    while (u_memory.stray_request && bound < 1000) begin
      @(posedge core_clk);
      bound++;
    end
    if (u_memory.stray_request)
      fail("the stray beat was not taken");
    poll_status(STRAY_BEAT, STRAY_BEAT, 10, "STRAY_BEAT after a stray beat", status);
    if ((status & ~AXI_ERROR) !== STRAY_BEAT)
      fail($sformatf("STATUS %08h after a stray beat", status));
    note("stray beat taken, STRAY_BEAT set");
    check_irq(status, "STRAY_BEAT");
    write_register(STATUS, STICKY);
    check_register(STATUS, 32'h0, '1, "STATUS after clearing STRAY_BEAT");
    check_irq(32'h0, "after clearing STRAY_BEAT");

    // An rlast that disagrees with arlen, early in one frame and missing in the next
    u_memory.error_low = '0;
    u_memory.error_high = '0;
    set_irq_enable(AXI_ERROR);
    for (int missing = 0; missing < 2; missing++) begin
      string what;
      what = (missing != 0) ? "rlast missing on a last beat" : "rlast on a beat before the last";
      note(what);
      beats = u_memory.accepted_beats;
      start_frame();
      wait (u_memory.accepted_beats >= beats + 30);
      if (missing != 0)
        u_memory.missing_rlast_request = 1'b1;
      else
        u_memory.early_rlast_request = 1'b1;
      wait (u_memory.rlast_faults > rlast_faults_at_start || u_sink.complete);
      if (u_memory.rlast_faults == rlast_faults_at_start)
        fail($sformatf("%s: no beat was sent", what));
      poll_status(AXI_ERROR, AXI_ERROR, 10, what, status);
      check_irq(status, what);
      finish_frame();
      u_memory.early_rlast_request = 1'b0;
      u_memory.missing_rlast_request = 1'b0;
    end

    // The next frame without errors
    run_frame();
  endtask

  // Field masks of the RW registers
  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask, input string name);
    logic [31:0] pattern;
    write_register(address, 32'hFFFFFFFF);
    check_register(address, mask, '1, {name, " after writing ones"});
    write_register(address, 32'h0);
    check_register(address, 32'h0, '1, {name, " after writing zeros"});
    pattern = 32'hA5C3_5A3C ^ {20'h0, address};
    write_register(address, pattern);
    check_register(address, pattern & mask, '1, {name, " after writing a pattern"});
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] saved [12];
    logic [31:0] saved_enable;
    logic [11:0] config_addresses [12];
    logic [11:0] unmapped [14];
    logic [31:0] high_counts [4] = '{32'd64, 32'd65, 32'd100, 32'd127};
    int          bursts;
    real         fast_period;

    // Reset values, then each RW register and its fields
    note("reset values");
    check_defaults("reset value");

    // START with the reset values is refused, as both frame sizes are 0
    write_refused(CTRL, 32'h1, "START with FRAME_WIDTH and FRAME_HEIGHT 0 and BOX_COUNT 0");
    wait_core_cycles(100);
    check_register(STATUS, 32'h0, '1, "STATUS after START with no frame size");

    note("read and write");
    check_read_write(IRQ_ENABLE, 32'h1E, "IRQ_ENABLE");
    check_read_write(BOX_COUNT, 32'h7F, "BOX_COUNT");
    check_read_write(FRAME_BASE_LO, 32'hFFFFFFF0, "FRAME_BASE_LO");
    check_read_write(FRAME_BASE_HI, 32'hFF, "FRAME_BASE_HI");
    check_read_write(FRAME_WIDTH, 32'h3FF0, "FRAME_WIDTH");
    check_read_write(FRAME_HEIGHT, 32'h3FFF, "FRAME_HEIGHT");
    check_read_write(LINE_STRIDE, 32'hFFFFF0, "LINE_STRIDE");
    check_read_write(MEAN_R, 32'hFFF, "MEAN_R");
    check_read_write(MEAN_G, 32'hFFF, "MEAN_G");
    check_read_write(MEAN_B, 32'hFFF, "MEAN_B");
    check_read_write(SCALE_R, 32'hFFFF, "SCALE_R");
    check_read_write(SCALE_G, 32'hFFFF, "SCALE_G");
    check_read_write(SCALE_B, 32'hFFFF, "SCALE_B");

    // Staged descriptor words: only the descriptor's fields are compared
    for (int w = 0; w < 8; w++) begin
      logic [31:0] mask;
      mask = (w < 4) ? 32'h1FFFFFFF : (w == 4) ? 32'h007F007F : 32'h0;
      write_register(BOX_WORD0 + 12'(4 * w), 32'hFFFFFFFF);
      check_register(BOX_WORD0 + 12'(4 * w), 32'hFFFFFFFF, mask, $sformatf("BOX_WORD%0d after writing ones", w));
      write_register(BOX_WORD0 + 12'(4 * w), 32'h13579BDF ^ 32'(w));
      check_register(BOX_WORD0 + 12'(4 * w), 32'h13579BDF ^ 32'(w), mask, $sformatf("BOX_WORD%0d", w));
    end

    // Address bits 1:0 are ignored
    write_register(BOX_COUNT | 12'h3, 32'h25);
    check_register(BOX_COUNT | 12'h2, 32'h25, '1, "BOX_COUNT through address bits 1:0");

    // BOX_COUNT of 64 to 127 reads back as written
    foreach (high_counts[n]) begin
      write_register(BOX_COUNT, high_counts[n]);
      check_register(BOX_COUNT, high_counts[n], '1, "BOX_COUNT of 64 to 127");
    end

    // Read-only bits and registers
    write_register(ID, 32'h0);
    check_register(ID, {ID_CODE, 8'(lanes)}, '1, "ID after a write");
    write_register(STATUS, 32'hFFFFFFFF);
    check_register(STATUS, 32'h0, '1, "STATUS after writing ones with nothing set");

    // Unmapped addresses read 0, end without error and change nothing
    note("unmapped addresses");
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h050, 12'h07C, 12'h0A4, 12'h0F8,
                 12'h104, 12'h10C, 12'h180, 12'h800, 12'hFFC};
    config_addresses = '{BOX_COUNT, FRAME_BASE_LO, FRAME_BASE_HI, FRAME_WIDTH, FRAME_HEIGHT, LINE_STRIDE,
                         MEAN_R, MEAN_G, MEAN_B, SCALE_R, SCALE_G, SCALE_B};
    foreach (config_addresses[n])
      read_register(config_addresses[n], saved[n]);
    read_register(IRQ_ENABLE, saved_enable);
    foreach (unmapped[n]) begin
      check_register(unmapped[n], 32'h0, '1, "unmapped address");
      write_register(unmapped[n], 32'hFFFFFFFE);
      check_register(unmapped[n], 32'h0, '1, "unmapped address after a write");
    end
    foreach (config_addresses[n])
      check_register(config_addresses[n], saved[n], '1, "register after writes to unmapped addresses");
    check_register(STATUS, 32'h0, '1, "STATUS after writes to unmapped addresses");
    check_register(IRQ_ENABLE, saved_enable, '1, "IRQ_ENABLE after writes to unmapped addresses");
    set_irq_enable(32'h0);

    // A later commit to an entry replaces an earlier one
    note("boxes committed twice");
    for (int w = 0; w < 8; w++)
      write_register(BOX_WORD0 + 12'(4 * w), 32'h0A5A5A5A ^ 32'(w << 4));
    write_register(BOX_COMMIT, 32'h0);
    write_register(BOX_COMMIT, 32'(box_count - 1));
    program_case();

    // START with a frame width or height of 0, and CTRL with bit 0 clear, start nothing
    note("START with a zero frame size");
    bursts = u_memory.accepted_bursts;
    write_register(FRAME_WIDTH, 32'h0);
    write_refused(CTRL, 32'h1, "START with FRAME_WIDTH 0");
    write_register(FRAME_WIDTH, 32'hF);
    write_refused(CTRL, 32'h1, "START with FRAME_WIDTH written as 15, which reads 0");
    write_register(FRAME_WIDTH, case_value(FRAME_WIDTH));
    write_register(FRAME_HEIGHT, 32'h0);
    write_refused(CTRL, 32'h1, "START with FRAME_HEIGHT 0");
    write_register(FRAME_HEIGHT, case_value(FRAME_HEIGHT));
    write_register(CTRL, 32'h0);
    write_register(CTRL, 32'hFFFFFFFE);
    wait_core_cycles(1000);
    if (u_memory.accepted_bursts != bursts)
      fail("memory read after a refused START or a CTRL write of 0");
    check_register(STATUS, 32'h0, '1, "STATUS after refused STARTs and CTRL writes of 0");

    // Refused and accepted writes while BUSY, with the stream held in mid-packet
    note("writes while BUSY");
    set_irq_enable(DONE);
    u_sink.stop_mid_packet = 1'b1;
    start_frame();
    wait (u_sink.stall);
    write_refused(CTRL, 32'h1, "START while BUSY");
    foreach (config_addresses[n]) begin
      write_refused(config_addresses[n], ~case_value(config_addresses[n]), "configuration write while BUSY");
      check_register(config_addresses[n], case_value(config_addresses[n]), '1, "register after a refused write");
    end
    for (int w = 0; w < 8; w++)
      write_register(BOX_WORD0 + 12'(4 * w), 32'h01234567 + 32'(w));
    check_register(BOX_WORD0 + 12'h8, 32'h01234569, 32'h1FFFFFFF, "BOX_WORD2 written while BUSY");
    write_refused(BOX_COMMIT, 32'h0, "BOX_COMMIT while BUSY");
    set_irq_enable(STICKY);
    check_register(IRQ_ENABLE, STICKY, '1, "IRQ_ENABLE written while BUSY");
    set_irq_enable(DONE);

    // Offsets off the refused list end without error while BUSY
    write_register(CTRL, 32'h0);
    write_register(CTRL, 32'hFFFFFFFE);
    write_register(STATUS, BUSY | DONE | CORE_IN_RESET | FRAME_RUNNING);
    write_register(ID, 32'h0);
    foreach (unmapped[n]) begin
      write_register(unmapped[n], 32'hFFFFFFFE);
      check_register(unmapped[n], 32'h0, '1, "unmapped address written while BUSY");
    end
    read_register(STATUS, status);
    if ((status & ~AXI_ERROR) !== (BUSY | FRAME_RUNNING))
      fail($sformatf("STATUS %08h while the stream is held, expected BUSY and FRAME_RUNNING", status));
    u_sink.stall = 1'b0;

    // DONE, irq enable and clear by W1C
    wait_frame_end();
    poll_status(DONE, DONE, 20, "DONE after the last beat", status);
    check_irq(status, "DONE enabled");
    set_irq_enable(32'h0);
    check_irq(status, "DONE with its enable clear");
    set_irq_enable(DONE);
    check_irq(status, "DONE enabled again");
    write_register(STATUS, 32'h0);
    check_register(STATUS, status, '1, "STATUS after writing 0");
    write_register(STATUS, ~DONE);
    check_register(STATUS, DONE, DONE, "DONE after writing 1 to the other bits");
    write_register(STATUS, DONE);
    check_register(STATUS, 32'h0, DONE, "DONE after writing 1 to it");
    write_register(STATUS, STICKY);
    check_register(STATUS, 32'h0, '1, "STATUS after clearing");
    check_irq(32'h0, "after clearing DONE");

    // The refused START has no frame behind it: the sink is disarmed and would flag any beat
    wait_core_cycles(1500);
    check_register(STATUS, 32'h0, '1, "STATUS after the refused START");

    // The box store kept what was committed before the frame
    note("frame after the refused commit");
    run_frame();

    // Commit one descriptor to two entries back to back, with START right after the second, and no
    // idle cycle between the transfers
    note("commits back to back");
    stage_case_box(0);
    u_apb.chain = 1'b1;
    write_register(BOX_COMMIT, 32'(box_count - 1));
    u_apb.chain = 1'b1;
    write_register(BOX_COMMIT, 32'(box_count - 2));
    u_sink.copy_box(box_count - 1, 0);
    u_sink.copy_box(box_count - 2, 0);
    total_beats = u_sink.total_beats;
    u_apb.chain = 1'b1;
    run_frame();

    // Put the case's boxes back
    for (int b = box_count - 2; b < box_count; b++) begin
      stage_case_box(b);
      write_register(BOX_COMMIT, 32'(b));
      u_sink.restore_box(b);
    end
    total_beats = u_sink.total_beats;

    // Commit one descriptor to three entries back to back with the core clock at twice the APB period. The
    // acknowledge of a commit then falls some pclk cycles after its transfer ends, and the next request
    // must wait for it, or the next entry keeps its old box.
    note("commits back to back with a slow core clock");
    stage_case_box(0);
    fast_period = core_period;
    core_period = 2.0 * apb_period;
    wait_core_cycles(2);
    for (int b = box_count - 1; b >= box_count - 3; b--) begin
      u_apb.chain = (b != box_count - 3);
      write_register(BOX_COMMIT, 32'(b));
      u_sink.copy_box(b, 0);
    end
    core_period = fast_period;
    wait_core_cycles(2);
    total_beats = u_sink.total_beats;
    run_frame();

    // Put the case's boxes back
    for (int b = box_count - 3; b < box_count; b++) begin
      stage_case_box(b);
      write_register(BOX_COMMIT, 32'(b));
      u_sink.restore_box(b);
    end
    total_beats = u_sink.total_beats;

    // BOX_COUNT 0 sends nothing and sets DONE at once, but still needs a frame size
    note("frame with no boxes");
    write_register(BOX_COUNT, 32'h0);
    bursts = u_memory.accepted_bursts;
    write_register(FRAME_HEIGHT, 32'h0);
    write_refused(CTRL, 32'h1, "START with FRAME_HEIGHT 0 and BOX_COUNT 0");
    wait_core_cycles(100);
    check_register(STATUS, 32'h0, '1, "STATUS after START with FRAME_HEIGHT 0 and BOX_COUNT 0");
    write_register(FRAME_HEIGHT, case_value(FRAME_HEIGHT));
    write_register(CTRL, 32'h1);
    poll_status('1, DONE, 10, "DONE of a frame with no boxes", status);
    wait_core_cycles(500);
    if (u_memory.accepted_bursts != bursts)
      fail("a frame with no boxes read memory");
    write_register(STATUS, DONE);
    check_register(STATUS, 32'h0, '1, "STATUS after the frame with no boxes");
    check_irq(32'h0, "after the frame with no boxes");
  endtask

  // Unsigned output

  // Load and program another case. Release 1.1 cases leave FORMAT unwritten, so it is set to 0 for them.
  task automatic switch_case(input string name);
    case_name = name;
    load_case();
    program_case();
    if (case_value(FORMAT) == 0)
      write_register(FORMAT, 32'h0);
  endtask

  // Run a frame of the loaded case with a write to FORMAT refused while the stream is held in mid-packet
  task automatic run_frame_format_refused();
    logic [31:0] format;
    format = case_value(FORMAT);
    u_sink.stop_mid_packet = 1'b1;
    start_frame();
    wait (u_sink.stall || u_sink.complete);
    if (u_sink.complete)
      fail("the frame ended before the stream was held");
    write_refused(FORMAT, ~format, "FORMAT while BUSY");
    check_register(FORMAT, format, '1, "FORMAT after a refused write");
    u_sink.stall = 1'b0;
    finish_frame();
  endtask

  task automatic test_format_registers();
    note("FORMAT read and write");
    check_register(FORMAT, 32'h0, '1, "FORMAT reset value");
    write_register(FORMAT, 32'h1);
    check_register(FORMAT, 32'h1, '1, "FORMAT after writing 1");
    check_read_write(FORMAT, 32'h1, "FORMAT");

    // Alternate the format from frame to frame, with a refused FORMAT write in the first two frames
    note("unsigned frame after a signed one, FORMAT written while BUSY");
    switch_case("unsigned");
    run_frame_format_refused();
    note("signed frame after an unsigned one, FORMAT written while BUSY");
    switch_case("small");
    run_frame_format_refused();
    note("unsigned frame after a signed one");
    switch_case("unsigned");
    run_frame();
  endtask

  // Start a frame of the loaded case and assert the core reset with the stream held in mid-packet
  task automatic abort_frame(input string what);
    logic [31:0] status;
    set_irq_enable(ABORTED);
    u_sink.stop_mid_packet = 1'b1;
    start_frame();
    wait (u_sink.stall || u_sink.complete);
    if (u_sink.complete)
      fail($sformatf("the %s frame ended before the core reset", what));
    assert_core_reset();
    note($sformatf("core_rst_n asserted with %0d bursts outstanding, packet of box %0d row %0d cut after %0d beats",
                   u_memory.outstanding, u_sink.packet_box, u_sink.packet_row, u_sink.packet_beat));
    poll_status(CORE_IN_RESET | ABORTED | BUSY, CORE_IN_RESET | ABORTED, 12, {"abort of the ", what, " frame"}, status);
  endtask

  task automatic test_format_core_reset();
    logic [31:0] status;

    // Abort an unsigned frame with the stream held in mid-packet
    note("core reset during an unsigned frame");
    switch_case("unsigned");
    abort_frame("unsigned");

    // FORMAT keeps its value and takes writes in core reset
    check_register(FORMAT, 32'h1, '1, "FORMAT in core reset");
    write_register(FORMAT, 32'h0);
    check_register(FORMAT, 32'h0, '1, "FORMAT written 0 in core reset");
    write_register(FORMAT, 32'h1);
    check_register(FORMAT, 32'h1, '1, "FORMAT written 1 in core reset");
    wait_core_cycles(20);
    release_core_reset();
    poll_status(CORE_IN_RESET, 32'h0, 10, "CORE_IN_RESET clears", status);
    write_register(STATUS, STICKY);
    check_register(STATUS, 32'h0, '1, "STATUS after clearing ABORTED");

    // The next START takes FORMAT into the core domain again
    note("unsigned frame after the core reset");
    set_irq_enable(DONE);
    run_frame();
  endtask

  task automatic test_format_apb_reset();
    logic [31:0] status;
    int          beats;

    // Hold the stream from the START and assert presetn before the first tile has arrived, so that almost
    // every sample of the frame is normalized after FORMAT was cleared
    note("presetn during an unsigned frame");
    switch_case("unsigned");
    u_sink.stall = 1'b1;
    beats = u_memory.accepted_beats;
    start_frame();
    wait (u_memory.accepted_beats >= beats + 4);
    assert_apb_reset();
    note($sformatf("presetn asserted after %0d read beats of the unsigned frame, stream held",
                   u_memory.accepted_beats - beats));
    repeat (5) @(posedge pclk);
    release_apb_reset();
    irq_enable = '0;
    check_register(FORMAT, 32'h0, '1, "FORMAT after presetn");
    poll_status(FRAME_RUNNING, FRAME_RUNNING, 8, "FRAME_RUNNING while the unsigned frame runs", status);
    if (status !== FRAME_RUNNING)
      fail($sformatf("STATUS %08h while the unsigned frame runs, expected FRAME_RUNNING alone", status));

    // BUSY reads 0, so FORMAT takes a write. Write 0, as a 1 would hide a copy taken in every cycle.
    write_register(FORMAT, 32'h0);

    // The frame keeps the format of its START
    u_sink.stall = 1'b0;
    wait (u_sink.complete);
    note("unsigned frame ended after presetn");
    poll_status(FRAME_RUNNING, 32'h0, 8, "FRAME_RUNNING after the unsigned frame ended", status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after the unsigned frame ended, expected 0", status));

    // Program the frame registers again and run from the box store that presetn kept
    note("unsigned frame after presetn");
    program_frame_registers();
    check_register(FORMAT, 32'h1, '1, "FORMAT written after presetn");
    set_irq_enable(DONE);
    run_frame();
  endtask

  // Zero-point padding

  // Change the format between two frames of the same boxes, whose rows end at every byte of a beat
  task automatic test_pad_format_change();
    note("signed frame of every last-beat width after an unsigned frame");
    switch_case("pad_widths_signed");
    run_frame();
    note("unsigned frame of every last-beat width after a signed frame");
    switch_case("pad_widths");
    run_frame();
  endtask

  // Cut an unsigned frame in mid-packet, then run a signed frame of the same boxes
  task automatic test_pad_core_reset();
    logic [31:0] status;
    note("core reset during an unsigned frame of every last-beat width");
    switch_case("pad_widths");
    abort_frame("unsigned");
    wait_core_cycles(20);
    release_core_reset();
    poll_status(CORE_IN_RESET, 32'h0, 10, "CORE_IN_RESET clears", status);
    write_register(STATUS, STICKY);
    check_register(STATUS, 32'h0, '1, "STATUS after clearing ABORTED");

    note("signed frame after the core reset");
    set_irq_enable(DONE);
    switch_case("pad_widths_signed");
    run_frame();
  endtask

  // Hold each beat with pad bytes for PAD_HOLD cycles in an unsigned frame, with the random tready,
  // arready and memory timing of the run. The sink checks that a held beat does not change.
  task automatic test_pad_hold();
    note($sformatf("unsigned frame of every last-beat width, beats with pad bytes held %0d cycles", PAD_HOLD));
    switch_case("pad_widths");
    u_sink.pad_hold = PAD_HOLD;
    run_frame();
    u_sink.pad_hold = 0;
    note($sformatf("%0d beats with pad bytes, %0d of them held %0d cycles or more", u_sink.padded_beats,
                   u_sink.padded_beats_held, PAD_HOLD));
    if (u_sink.padded_beats == 0 || u_sink.padded_beats_held != u_sink.padded_beats)
      fail("not every beat with pad bytes was held");
  endtask

  // Main sequence
  initial begin
    errors = 0;
    lanes = 0;
    irq_enable = '0;
    core_cycles = 0;
    last_progress = 0;
    progress_cycle = 0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    test_name = "workload";
    case_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    cycle_limit = (test_name == "workload") ? 120000 : 80000;

    // Give a run with a slow APB clock as many pclk cycles as one at 5 ns
    wait (apb_period != 0.0);
    cycle_limit = longint'(real'(cycle_limit) * apb_period / APB_PERIOD);
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    note($sformatf("test %s, case %s, core clock %0.3f ns, APB clock %0.3f ns, first pclk edge at %0.3f ns",
                   test_name, case_name, core_period, apb_period, apb_phase));

    load_case();
    initial_reset();

    case (test_name)
      "workload":     test_workload();
      "random", "edges": begin
        vary_memory(GAP_PERCENT);
        test_frame();
      end
      "scattered":    test_frame();
      "backpressure": test_backpressure();
      "core_reset": begin
        test_core_reset();
        test_format_core_reset();
        test_pad_core_reset();
      end
      "commit_reset": test_commit_reset();
      "apb_reset": begin
        test_apb_reset();
        test_format_apb_reset();
      end
      "axi_error":    test_axi_error();
      "registers": begin
        test_registers();
        test_format_registers();
        test_pad_format_change();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Play a second frame from another case when one is named
    if ($value$plusargs("case2=%s", case_name)) begin
      note($sformatf("second frame, case %s", case_name));
      load_case();
      test_frame();
    end

    // End the backpressure run with held beats of pad bytes
    if (test_name == "backpressure")
      test_pad_hold();

    finish_run();
  end

endmodule
