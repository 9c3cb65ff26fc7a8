// APB driver and port monitor

module crf_tb_apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        irq,
  output int          errors
);
  import crf_tb_pkg::*;

  int error_count = 0;
  assign errors = error_count;

  realtime     setup_time;
  realtime     end_time;
  int          transfers = 0;
  logic [31:0] random_state;
  bit          reset_seen = 1'b0;
  logic        presetn_sampled = 1'b1;
  int          edges_since_release = 0;
  bit          early_transfer;
  bit          chain = 1'b0;
  bit          chained = 1'b0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    random_state = seed_state(seed, 1);
  end

  task automatic fail(input string message);
    error_count++;
    $error("%0.3f ns  apb: %s", $realtime, message);
  endtask

  // Draw the next random word. The state is updated here, not through an inout argument, because the
  // simulator dropped such an update of a module variable and the draws then stuck at one value.
  function automatic logic [31:0] draw();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  // One transfer. Inputs change at the falling edge and pready is sampled at the rising edge, so
  // that no input moves at an edge where the design samples it. With chain set, the transfer leaves
  // psel high and the next one must be called at once, so that its setup phase follows without an
  // idle cycle.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit slave_error, output int waits);
    if (!chained)
      @(negedge pclk);
    chained = 1'b0;
    setup_time = $realtime;
    early_transfer = edges_since_release < 2;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : draw();

    @(negedge pclk);
    penable = 1'b1;

    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
    end
    read_data = prdata;
    slave_error = (pslverr === 1'b1);
    end_time = $realtime;
    transfers++;
    if (pslverr !== 1'b0 && pslverr !== 1'b1)
      fail($sformatf("pslverr unknown at the end of a transfer to %03h", address));
    if (!write && $isunknown(prdata))
      fail($sformatf("prdata unknown on a read of %03h", address));

    // Only START and BOX_COMMIT may insert wait states, and a transfer that starts within two pclk
    // cycles after presetn rises may wait while the synchronized reset is released
    if (early_transfer && waits > 3)
      fail($sformatf("%s of %03h took %0d wait states after presetn rose", write ? "write" : "read", address, waits));
    if (!early_transfer && waits != 0 && !(write && (address[11:2] == CTRL[11:2] || address[11:2] == BOX_COMMIT[11:2])))
      fail($sformatf("%s of %03h took %0d wait states", write ? "write" : "read", address, waits));

    @(negedge pclk);
    penable = 1'b0;
    if (chain) begin
      chain = 1'b0;
      chained = 1'b1;
    end else begin
      psel = 1'b0;
      pwrite = 1'b0;
    end
  endtask

  // Count pclk edges since presetn rose
  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;
  end

  // Check the port while presetn is low, from the edge after it was seen low
  always @(posedge pclk) begin
    if (reset_seen && !presetn_sampled) begin
      if (pready !== 1'b0 || pslverr !== 1'b0)
        fail($sformatf("pready %b pslverr %b while presetn is low", pready, pslverr));
      if (irq !== 1'b0)
        fail($sformatf("irq %b while presetn is low", irq));
    end
    if (reset_seen && presetn_sampled && presetn && $isunknown(irq))
      fail("irq unknown");
    if (!presetn)
      reset_seen <= 1'b1;
    presetn_sampled <= presetn;
  end

endmodule
