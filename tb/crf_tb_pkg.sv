// Testbench definitions

package crf_tb_pkg;

  // Register offsets
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] BOX_COUNT     = 12'h00C;
  localparam logic [11:0] FRAME_BASE_LO = 12'h010;
  localparam logic [11:0] FRAME_BASE_HI = 12'h014;
  localparam logic [11:0] FRAME_WIDTH   = 12'h018;
  localparam logic [11:0] FRAME_HEIGHT  = 12'h01C;
  localparam logic [11:0] LINE_STRIDE   = 12'h020;
  localparam logic [11:0] MEAN_R        = 12'h030;
  localparam logic [11:0] MEAN_G        = 12'h034;
  localparam logic [11:0] MEAN_B        = 12'h038;
  localparam logic [11:0] SCALE_R       = 12'h040;
  localparam logic [11:0] SCALE_G       = 12'h044;
  localparam logic [11:0] SCALE_B       = 12'h048;
  localparam logic [11:0] FORMAT        = 12'h054;
  localparam logic [11:0] BOX_WORD0     = 12'h080;
  localparam logic [11:0] BOX_COMMIT    = 12'h0A0;
  localparam logic [11:0] ID            = 12'h0FC;

  // STATUS bits
  localparam logic [31:0] BUSY          = 32'h01;
  localparam logic [31:0] DONE          = 32'h02;
  localparam logic [31:0] AXI_ERROR     = 32'h04;
  localparam logic [31:0] STRAY_BEAT    = 32'h08;
  localparam logic [31:0] ABORTED       = 32'h10;
  localparam logic [31:0] CORE_IN_RESET = 32'h20;
  localparam logic [31:0] FRAME_RUNNING = 32'h40;
  localparam logic [31:0] STICKY        = 32'h1E;

  localparam logic [23:0] ID_CODE = 24'h435246;

  // Source memory contents, the same function of address as the reference model's
  function automatic logic [7:0] mem_byte(input logic [39:0] address);
    logic [31:0] product;
    product = address[31:0] * 32'd2654435761;
    return product[31:24];
  endfunction

  function automatic logic [127:0] mem_beat(input logic [39:0] address);
    logic [127:0] beat;
    for (int k = 0; k < 16; k++)
      beat[8*k +: 8] = mem_byte(address + 40'(k));
    return beat;
  endfunction

  // Xorshift generator, so that a seed gives the same run in every simulator
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] seed_state(input int seed, input int stream);
    logic [31:0] state;
    state = 32'(seed) * 32'h9E3779B9 ^ 32'(stream) * 32'h85EBCA6B;
    return (state == 0) ? 32'h1 : state;
  endfunction

endpackage
