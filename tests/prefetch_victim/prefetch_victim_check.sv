// Prefetch victim checker, bound into the sequencer
//
// The specification (Box preparation and prefetch): a probe that misses allocates a
// victim whose need is below the candidate's, or does nothing. The victim is a register
// chosen in the cycle before the allocation, from the tags and needs of that cycle, so
// each allocation of a probe is judged against the slot's state one cycle before it.

module crf_prefetch_victim_check #(
  parameter int SLOTS = 16
) (
  input logic             clk,
  input logic             rst_n,
  input logic             probing,
  input logic             allocate,
  input logic [SLOTS-1:0] victim_onehot,
  input logic [SLOTS-1:0] slot_valid_q,
  input logic [1:0]       need [SLOTS],
  input logic [1:0]       probe_need_q
);

  logic [SLOTS-1:0] valid_before;
  logic [1:0]       need_before [SLOTS];
  longint           free_taken = 0;
  longint           resident_taken = 0;
  int               error_count = 0;
  string            path;

  initial
    path = $sformatf("%m");

  always @(posedge clk) begin
    if (rst_n === 1'b1 && probing === 1'b1 && allocate === 1'b1) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (victim_onehot[s]) begin
          if (!valid_before[s]) begin
            free_taken++;
          end else if (need_before[s] < probe_need_q) begin
            resident_taken++;
          end else begin
            error_count++;
            if (error_count <= 10)
              $error("%0.3f ns  %s: a prefetch of need %0d took slot %0d, of need %0d", $realtime, path,
                     probe_need_q, s, need_before[s]);
          end
        end
      end
    end
    valid_before <= slot_valid_q;
    for (int s = 0; s < SLOTS; s++)
      need_before[s] <= need[s];
  end

  final
    $display("prefetch victims: %s: %0d free slots and %0d resident slots of a lower need taken, %0d of no lower need",
             path, free_taken, resident_taken, error_count);

endmodule

bind crf_seq crf_prefetch_victim_check #(.SLOTS(SLOTS)) u_prefetch_victim_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .probing       (tag_state_q == TAG_PROBE),
  .allocate      (allocate),
  .victim_onehot (victim_onehot),
  .slot_valid_q  (slot_valid_q),
  .need          (need),
  .probe_need_q  (probe_need_q)
);
