// Bank arbiter

module crf_arb #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // lane requests
  input  logic [LANES-1:0]      lane_request,
  input  logic [LANES*8-1:0]    lane_mask,
  input  logic [LANES*64-1:0]   lane_addr,
  output logic [LANES-1:0]      lane_grant,

  // fill writes
  input  logic                  fill_urgent,
  input  logic [7:0]            fill_request,
  input  logic [63:0]           fill_addr,
  input  logic [8*48-1:0]       fill_data,
  output logic [7:0]            fill_grant,

  // bank pins, registered inside the banks
  output logic [7:0]            bank_ce,
  output logic [7:0]            bank_we,
  output logic [63:0]           bank_addr,
  output logic [8*48-1:0]       bank_wdata
);

  logic [LANES-1:0] priority_q;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] conflict [LANES];
  logic [LANES-1:0] rotation_grant [LANES];
  logic [7:0]       lane_used;

  // Rotate the priority every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= LANES'(1);
    end else begin
      priority_q <= {priority_q[LANES-2:0], priority_q[LANES-1]};
    end
  end

  // Block every lane while the fill drains
  assign eligible = lane_request & {LANES{!fill_urgent}};

  // Compare the masks pairwise
  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      for (int b = 0; b < LANES; b++) begin
        conflict[a][b] = (a != b) && |(lane_mask[a*8 +: 8] & lane_mask[b*8 +: 8]);
      end
    end
  end

  // Test each lane against the lanes already granted, once for each rotation
  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      rotation_grant[r] = '0;
      for (int k = 0; k < LANES; k++) begin
        logic blocked;
        blocked = 1'b0;
        for (int h = 0; h < k; h++) begin
          blocked = blocked | (rotation_grant[r][(r + h) % LANES] & conflict[(r + k) % LANES][(r + h) % LANES]);
        end
        rotation_grant[r][(r + k) % LANES] = eligible[(r + k) % LANES] & !blocked;
      end
    end
  end

  // Select the rotation in force
  always_comb begin
    lane_grant = '0;
    for (int r = 0; r < LANES; r++) begin
      lane_grant = lane_grant | (rotation_grant[r] & {LANES{priority_q[r]}});
    end
  end

  // Give the fill the banks that no lane took
  always_comb begin
    lane_used = '0;
    for (int a = 0; a < LANES; a++) begin
      lane_used = lane_used | (lane_mask[a*8 +: 8] & {8{lane_grant[a]}});
    end
  end

  assign fill_grant = fill_request & ~lane_used;

  // Steer address and data to each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] addr;
      addr = fill_addr[b*8 +: 8] & {8{fill_grant[b]}};
      for (int a = 0; a < LANES; a++) begin
        addr = addr | (lane_addr[a*64 + b*8 +: 8] & {8{lane_grant[a] & lane_mask[a*8 + b]}});
      end
      bank_addr[b*8 +: 8] = addr;
    end
  end

  assign bank_ce    = lane_used | fill_grant;
  assign bank_we    = fill_grant;
  assign bank_wdata = fill_data;

endmodule
