// Read crossbar

module crf_xbar #(
  parameter int LANES = 4
) (
  input  logic [8*48-1:0]        bank_rdata,
  input  logic [LANES*16-1:0]    lane_pick,
  output logic [LANES*96-1:0]    lane_pixel
);

  // Pick one pixel of one bank word for each of a lane's four positions
  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      for (int p = 0; p < 4; p++) begin
        logic [3:0]  pick;
        logic [23:0] pixel;
        pick = lane_pick[a*16 + p*4 +: 4];
        pixel = '0;
        for (int s = 0; s < 16; s++) begin
          pixel = pixel | (bank_rdata[s*24 +: 24] & {24{pick == 4'(s)}});
        end
        lane_pixel[a*96 + p*24 +: 24] = pixel;
      end
    end
  end

endmodule
