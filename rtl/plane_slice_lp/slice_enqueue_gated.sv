// Enqueue counter update for the cells assigned to this plane, with the
// carried read data and the forwarding window clock-gated.
// The enqueue word that a pass's lookup read in cycle 2 is kept until cycle
// 9, where it is merged with the newest matching entry of the window,
// incremented by the assigned count and loaded into the write-back register.
// We keep the word in one of five slots, written once when it arrives, and
// carry only the slot's index down with the destination; in cycle 8 the
// slot is copied into the register that the merge reads. Every stage loads
// only behind a pass that looked up, and the pass valid bits shift on the
// free clock. The window is a ring (slice_enqueue_ring) as well.
module slice_enqueue_gated #(
  parameter int FWD_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             lookup_valid,
  input  logic [8:0]       lookup_dest,
  input  logic [63:0]      read_data,
  input  logic [1:0]       assign_count,
  input  logic [8:0]       assign_dest,
  output logic [1:0]       newest_valid,
  output logic [1:0][6:0]  newest_address,
  output logic [1:0][63:0] newest_word
);

  // Read data arrives in cycle 3 and the destination in cycle 2, both used in cycle 9
  localparam int DEST_STAGES = 7;
  // A word waits in its slot from cycle 4 to cycle 8
  localparam int SLOTS = 5;

  // pass_valid[k]: the pass in dest[k] (cycle 3 + k) looked up
  logic [DEST_STAGES-2:0]        pass_valid;
  logic [DEST_STAGES-1:0][8:0]   dest;
  logic [SLOTS-1:0][63:0]        slot_word;
  logic [2:0]                    write_slot;
  logic [DEST_STAGES-2:1][2:0]   slot_index;
  logic [63:0]                   slot_read;
  logic [63:0]                   carried_word;
  logic [6:0]                    next_word;
  logic [8:0]                    write_dest;
  logic [63:0]                   base_word;
  logic [63:0]                   new_word;
  logic [1:0]                    amount;
  logic                          first_cell;
  logic                          second_cell;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_valid <= '0;
    end else begin
      pass_valid <= {pass_valid[DEST_STAGES-3:0], lookup_valid};
    end
  end

  // Destinations. A stage keeps its old contents when the pass entering it
  // made no lookup: such a pass assigns no cells.
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      dest[0] <= lookup_dest;
    end
  end

  for (genvar k = 1; k < DEST_STAGES; k++) begin : g_dest
    always_ff @(posedge clk) begin
      if (pass_valid[k-1]) begin
        dest[k] <= dest[k-1];
      end
    end
  end

  // Read data slots
  // Five writes apart, a slot's word has left for the merge, so a slot
  // counter that steps with each write never overwrites a word in flight.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= '0;
    end else if (pass_valid[0]) begin
      write_slot <= write_slot == 3'(SLOTS - 1) ? 3'd0 : write_slot + 3'd1;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (pass_valid[0] && write_slot == 3'(s)) begin
        slot_word[s] <= read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid[0]) begin
      slot_index[1] <= write_slot;
    end
  end

  for (genvar k = 2; k < DEST_STAGES - 1; k++) begin : g_index
    always_ff @(posedge clk) begin
      if (pass_valid[k-1]) begin
        slot_index[k] <= slot_index[k-1];
      end
    end
  end

  // A slot index past the last slot, which only an unreset start can hold,
  // reads zero
  always_comb begin
    slot_read = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_index[DEST_STAGES-2] == 3'(s)) begin
        slot_read = slot_word[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid[DEST_STAGES-2]) begin
      carried_word <= slot_read;
    end
  end

  assign next_word = dest[DEST_STAGES-2][8:2];
  assign write_dest = dest[DEST_STAGES-1];

  // Increment
  assign first_cell = assign_count != 2'd0;
  assign second_cell = assign_count == 2'd2;
  assign amount = {second_cell, first_cell && !second_cell};

  slice_lane_increment u_increment (
    .word   (base_word),
    .lane   (write_dest[1:0]),
    .amount (amount),
    .result (new_word)
  );

  // The counters follow the pass's own lookup, and a pass with cells looked
  // up. The checks wait for the first reset, because the pipeline registers
  // hold no passes before it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !reset_n) first_cell |-> assign_dest == write_dest);
  assert property (@(posedge clk) disable iff (!reset_seen || !reset_n) write_slot < 3'(SLOTS));

  // A write never takes the slot of a word still in flight. The word of
  // stage 5 leaves at the same edge, so its slot may be taken.
  for (genvar k = 1; k < DEST_STAGES - 2; k++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (!reset_seen || !reset_n)
                     pass_valid[0] && pass_valid[k] |-> write_slot != slot_index[k]);
  end
  assert property (@(posedge clk) disable iff (!reset_seen || !reset_n) first_cell |-> $past(pass_valid[DEST_STAGES-2]));

  // Write-back and window
  slice_enqueue_ring #(
    .DEPTH (FWD_DEPTH)
  ) u_window (
    .clk            (clk),
    .reset_n        (reset_n),
    .write_valid    (first_cell),
    .write_address  (write_dest[8:2]),
    .write_word     (new_word),
    .probe_address  (next_word),
    .fallback_word  (carried_word),
    .merged_word    (base_word),
    .newest_valid   (newest_valid),
    .newest_address (newest_address),
    .newest_word    (newest_word)
  );

endmodule
