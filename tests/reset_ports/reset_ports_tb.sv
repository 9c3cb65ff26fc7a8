// Port levels in core reset

`timescale 1ns/1ps

module reset_ports_tb;
  import crf_tb_pkg::*;

  // Core cycles of each reset with the clock running, memory latency of the frame at the end
  localparam int  RESET_CYCLES = 20;
  localparam int  LATENCY = 4;
  localparam real APB_PERIOD = 5.0;
  localparam real APB_PHASE = 1.3;
  localparam real WATCHDOG_NS = 50000.0;

  // Frame of 64 x 32 pixels at 0x1000, and one box of 16 x 2 output pixels
  localparam logic [31:0] FRAME_BASE = 32'h0000_1000;
  localparam int          WIDTH = 64;
  localparam int          HEIGHT = 32;
  localparam int          FRAME_BEATS = 6;

  real core_period = 1.0;
  int  errors = 0;
  int  apb_errors;
  int  cases = 0;

  // Clocks, resets and scan
  logic       core_clk = 1'b0;
  logic       pclk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       presetn = 1'b0;
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // AXI4 read master
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = 2'b00;
  logic         m_axi_rlast = 1'b0;

  // AXI4-Stream master
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;

  // Pass-through
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic [31:0]  pt_in_ctrl = '0;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic [31:0]  pt_out_ctrl;

  // APB slave and interrupt
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  ulverston_crf dut (.*);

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

  // Core clock, which the test can stop at either level. It keeps its grid of half periods
  // from time 0, so a restart falls where the edge would have been.
  bit clock_stop = 1'b0;
  bit stop_level = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (!clock_stop || core_clk != stop_level)
        core_clk = !core_clk;
    end
  end

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) pclk = !pclk;
  end

  // Reporting
  function automatic void note(input string message);
    $display("%10.3f ns  reset ports: %s", $realtime, message);
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%0.3f ns  reset ports: %s", $realtime, message);
  endtask

  // Read memory stub. Addresses are taken only while accept is set, each burst answers
  // LATENCY cycles after its address, and inputs change at the falling edge.
  bit          accept = 1'b0;
  logic [39:0] burst_address [$];
  int          burst_beats [$];
  longint      burst_due [$];
  int          beat_index = 0;
  longint      core_cycle = 0;
  int          bursts_taken = 0;
  int          beats_taken = 0;
  logic        memory_rvalid = 1'b0;
  bit          planted_beat = 1'b0;

  assign m_axi_rvalid = memory_rvalid | planted_beat;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      burst_address.delete();
      burst_beats.delete();
      burst_due.delete();
      beat_index = 0;
    end else begin
      core_cycle++;
      if (m_axi_arvalid && m_axi_arready) begin
        burst_address.push_back(m_axi_araddr);
        burst_beats.push_back(int'(m_axi_arlen) + 1);
        burst_due.push_back(core_cycle + LATENCY);
        bursts_taken++;
      end
      if (memory_rvalid && m_axi_rready) begin
        beats_taken++;
        beat_index++;
        if (beat_index == burst_beats[0]) begin
          burst_address.pop_front();
          burst_beats.pop_front();
          burst_due.pop_front();
          beat_index = 0;
        end
      end
    end
  end

  always @(negedge core_clk or negedge core_rst_n) begin
    m_axi_arready <= core_rst_n && accept;
    if (core_rst_n && burst_address.size() > 0 && core_cycle >= burst_due[0]) begin
      memory_rvalid <= 1'b1;
      m_axi_rdata <= mem_beat(burst_address[0] + 40'(16 * beat_index));
      m_axi_rlast <= beat_index == burst_beats[0] - 1;
    end else begin
      memory_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end
  end

  // Stream beats and packets
  int stream_beats = 0;
  int stream_packets = 0;
  int frame_ends = 0;

  always @(posedge core_clk)
    if (core_rst_n && m_axis_tvalid && m_axis_tready) begin
      stream_beats++;
      stream_packets += int'(m_axis_tlast);
      frame_ends += int'(m_axis_tlast && m_axis_tuser[13]);
    end

  // Check the three ports on every change and at every clock edge while hold_low is set, and any
  // read handshake at a core_clk edge. A blocking read at an edge sees the value before it.
  bit    hold_low = 1'b0;
  int    samples = 0;
  int    reports = 0;
  string case_name = "start";

  always @(hold_low or m_axi_arvalid or m_axi_rready or m_axis_tvalid or posedge core_clk or
           negedge core_clk or posedge pclk or negedge pclk) begin
    if (hold_low) begin
      samples++;
      if ({m_axi_arvalid, m_axi_rready, m_axis_tvalid} !== 3'b000 && reports < 8) begin
        reports++;
        fail($sformatf("%s: m_axi_arvalid %b m_axi_rready %b m_axis_tvalid %b while core_rst_n is low",
                       case_name, m_axi_arvalid, m_axi_rready, m_axis_tvalid));
      end
    end
  end

  always @(posedge core_clk)
    if (hold_low && m_axi_rvalid === 1'b1 && m_axi_rready !== 1'b0)
      fail($sformatf("%s: read beat at a core_clk edge with m_axi_rready %b while core_rst_n is low",
                     case_name, m_axi_rready));

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns in case %s", WATCHDOG_NS, case_name));
    $display("RESET PORTS FAIL");
    $fatal(1, "reset ports: run ended by the watchdog");
  end

  // APB access helpers
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          slave_error;
    int          waits;
    u_apb.transfer(1'b1, address, data, unused, slave_error, waits);
    if (slave_error)
      fail($sformatf("write of %08h to %03h ended with PSLVERR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    int waits;
    u_apb.transfer(1'b0, address, '0, data, slave_error, waits);
    if (slave_error)
      fail($sformatf("read of %03h ended with PSLVERR", address));
  endtask

  task automatic poll_status(input logic [31:0] want, input logic [31:0] value, input int reads,
                             input string what, output logic [31:0] status);
    for (int n = 0; n < reads; n++) begin
      read_register(STATUS, status);
      if ((status & want) == value)
        return;
    end
    fail($sformatf("%s: STATUS reads %08h after %0d reads", what, status, reads));
  endtask

  // Wait for a valid output to rise, for at most a number of core cycles
  task automatic wait_for_valid(input bit stream, input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge core_clk);
      if ((stream ? m_axis_tvalid : m_axi_arvalid) === 1'b1)
        return;
    end
    fail($sformatf("%s: %s still low after %0d core cycles", case_name,
                   stream ? "m_axis_tvalid" : "m_axi_arvalid", cycles));
  endtask

  // Program the frame and the box
  task automatic program_frame();
    write_register(BOX_COUNT, 1);
    write_register(FRAME_BASE_LO, FRAME_BASE);
    write_register(FRAME_BASE_HI, 0);
    write_register(FRAME_WIDTH, WIDTH);
    write_register(FRAME_HEIGHT, HEIGHT);
    write_register(LINE_STRIDE, 3 * WIDTH);
    write_register(BOX_WORD0 + 12'h00, 32'h0002_0000);
    write_register(BOX_WORD0 + 12'h04, 32'h0001_0000);
    write_register(BOX_WORD0 + 12'h08, 32'h0001_0000);
    write_register(BOX_WORD0 + 12'h0C, 32'h0001_0000);
    write_register(BOX_WORD0 + 12'h10, 32'h0001_000F);
    write_register(BOX_COMMIT, 0);
  endtask

  // Start a frame with the memory holding arready low, and let the first burst wait a few
  // cycles with an empty fill buffer
  task automatic start_waiting_burst();
    accept = 1'b0;
    m_axis_tready = 1'b0;
    write_register(CTRL, 1);
    wait_for_valid(1'b0, 200);
    repeat (8) @(posedge core_clk);
  endtask

  // Check that the ports of the case are high just before the fall, so that it tests something
  task automatic expect_high(input bit stream);
    if (stream ? m_axis_tvalid !== 1'b1 : (m_axi_arvalid !== 1'b1 || m_axi_rready !== 1'b1))
      fail($sformatf("%s: m_axi_arvalid %b m_axi_rready %b m_axis_tvalid %b before the reset", case_name,
                     m_axi_arvalid, m_axi_rready, m_axis_tvalid));
  endtask

  // Assert core_rst_n with a read beat offered, and check the ports 1 ps later
  task automatic assert_reset();
    core_rst_n = 1'b0;
    planted_beat = 1'b1;
    #0.001;
    if ({m_axi_arvalid, m_axi_rready, m_axis_tvalid} !== 3'b000)
      fail($sformatf("%s: m_axi_arvalid %b m_axi_rready %b m_axis_tvalid %b 1 ps after core_rst_n fell",
                     case_name, m_axi_arvalid, m_axi_rready, m_axis_tvalid));
    hold_low = 1'b1;
  endtask

  // Take the offered beat away after the first core_clk edge of the reset, then release the
  // reset with the clock running
  task automatic finish_reset();
    @(posedge core_clk);
    @(negedge core_clk);
    planted_beat = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(core_period * 0.3);
    hold_low = 1'b0;
    core_rst_n = 1'b1;
  endtask

  // Wait for the core domain to leave reset, check that the frame was aborted, clear STATUS
  task automatic recover();
    logic [31:0] status;
    poll_status(CORE_IN_RESET | FRAME_RUNNING | BUSY, 0, 40, {case_name, ", after the release"}, status);
    if ((status & STICKY) !== ABORTED)
      fail($sformatf("%s: STATUS reads %08h after the release, expected ABORTED alone", case_name, status));
    write_register(STATUS, STICKY);
  endtask

  // Open and close a case, with its count of findings
  int errors_at_start;

  task automatic begin_case(input string name);
    case_name = name;
    errors_at_start = errors;
    samples = 0;
    reports = 0;
    note($sformatf("case %s", case_name));
  endtask

  task automatic end_case();
    if (errors == errors_at_start && samples > 0)
      note($sformatf("%s: passed, ports sampled %0d times in reset", case_name, samples));
    else if (errors == errors_at_start)
      note($sformatf("%s: passed", case_name));
    else
      note($sformatf("%s: FAILED, %0d findings", case_name, errors - errors_at_start));
    cases++;
  endtask

  // Case a: core_rst_n between two edges of a running core_clk
  task automatic reset_running(input int percent);
    begin_case($sformatf("running clock, %0d%%", percent));
    start_waiting_burst();
    @(posedge core_clk);
    #(core_period * percent / 100.0);
    expect_high(1'b0);
    assert_reset();
    finish_reset();
    recover();
    end_case();
  endtask

  // Case b: core_clk stopped at a level, core_rst_n asserted, ten pclk cycles, then the clock
  // runs and the reset is released
  task automatic reset_stopped(input bit level);
    begin_case($sformatf("clock stopped %s", level ? "high" : "low"));
    start_waiting_burst();
    if (level)
      @(posedge core_clk);
    else
      @(negedge core_clk);
    stop_level = level;
    clock_stop = 1'b1;
    #(core_period * 1.5);
    expect_high(1'b0);
    assert_reset();
    repeat (10) @(posedge pclk);
    if (core_clk !== level)
      fail($sformatf("%s: core_clk %b, not stopped", case_name, core_clk));
    clock_stop = 1'b0;
    finish_reset();
    recover();
    end_case();
  endtask

  // A stream beat held by tready low when core_rst_n falls
  task automatic reset_stream();
    begin_case("stream beat held");
    accept = 1'b1;
    m_axis_tready = 1'b0;
    write_register(CTRL, 1);
    wait_for_valid(1'b1, 2000);
    @(posedge core_clk);
    #(core_period * 0.5);
    expect_high(1'b1);
    assert_reset();
    finish_reset();
    recover();
    end_case();
  endtask

  // Case c: a whole frame after the resets
  task automatic run_frame();
    logic [31:0] status;
    begin_case("frame after the resets");
    accept = 1'b1;
    m_axis_tready = 1'b1;
    stream_beats = 0;
    stream_packets = 0;
    frame_ends = 0;
    write_register(CTRL, 1);
    poll_status(BUSY | DONE, DONE, 400, case_name, status);
    if ((status & STICKY) !== DONE)
      fail($sformatf("%s: STATUS reads %08h at the end, expected DONE alone", case_name, status));
    if (stream_beats != FRAME_BEATS || stream_packets != 2 || frame_ends != 1)
      fail($sformatf("%s: %0d beats, %0d packets, %0d frame ends, expected %0d, 2 and 1", case_name,
                     stream_beats, stream_packets, frame_ends, FRAME_BEATS));
    note($sformatf("%s: %0d bursts and %0d beats read in all, %0d stream beats", case_name, bursts_taken,
                   beats_taken, stream_beats));
    end_case();
  endtask

  initial begin
    note($sformatf("core period %0.4f ns, APB period %0.1f ns", core_period, APB_PERIOD));

    // Release both resets with the clocks running
    repeat (4) @(posedge pclk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    @(posedge pclk);
    #0.2;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    program_frame();

    reset_running(10);
    reset_running(50);
    reset_running(90);
    reset_stopped(1'b0);
    reset_stopped(1'b1);
    reset_stream();
    run_frame();

    if (errors + apb_errors == 0) begin
      $display("RESET PORTS PASS, %0d cases", cases);
      $finish;
    end
    $display("RESET PORTS FAIL, %0d errors", errors + apb_errors);
    $fatal(1, "reset ports: failed");
  end

endmodule
