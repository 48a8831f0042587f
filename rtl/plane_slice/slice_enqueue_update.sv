// Enqueue counter update for the cells assigned to this plane.
// The enqueue word that a pass's lookup read in cycle 2 is carried down to
// cycle 9, where it is merged with the newest matching entry of the window,
// incremented by the assigned count and loaded into the write-back register.
// The window holds every write from the read's own edge on, so FWD_DEPTH
// must cover the read-to-write distance unless the top stalls the pass.
module slice_enqueue_update #(
  parameter int FWD_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [8:0]       lookup_dest,
  input  logic [63:0]      read_data,
  input  logic [1:0]       assign_count,
  input  logic [8:0]       assign_dest,
  output logic [1:0]       newest_valid,
  output logic [1:0][6:0]  newest_address,
  output logic [1:0][63:0] newest_word
);

  // Read data arrives in cycle 3 and the destination in cycle 2, both used in cycle 9
  localparam int CARRY_STAGES = 6;
  localparam int DEST_STAGES = 7;

  logic [CARRY_STAGES-1:0][63:0] carry;
  logic [DEST_STAGES-1:0][8:0]   dest;
  logic [6:0]                    next_word;
  logic [8:0]                    write_dest;
  logic [FWD_DEPTH-1:0]          entry_valid;
  logic [FWD_DEPTH-1:0][6:0]     entry_address;
  logic [FWD_DEPTH-1:0][63:0]    entry_word;
  logic [FWD_DEPTH-1:0]          next_match;
  logic [FWD_DEPTH-1:0]          next_select;
  logic [FWD_DEPTH-1:0]          select;
  logic                          select_carry;
  logic [63:0]                   base_word;
  logic [63:0]                   new_word;
  logic [1:0]                    amount;
  logic                          first_cell;
  logic                          second_cell;

  // Carried read data and destination
  always_ff @(posedge clk) begin
    carry <= {carry[CARRY_STAGES-2:0], read_data};
    dest <= {dest[DEST_STAGES-2:0], lookup_dest};
  end

  assign next_word = dest[DEST_STAGES-2][8:2];
  assign write_dest = dest[DEST_STAGES-1];

  // The window is compared one cycle ahead against the entries as they will
  // stand after the shift, to keep the compare out of the increment loop.
  always_comb begin
    next_match[0] = first_cell && write_dest[8:2] == next_word;
    for (int k = 1; k < FWD_DEPTH; k++) begin
      next_match[k] = entry_valid[k-1] && entry_address[k-1] == next_word;
    end
  end

  always_comb begin
    next_select = '0;
    for (int k = FWD_DEPTH - 1; k >= 0; k--) begin
      if (next_match[k]) begin
        next_select = '0;
        next_select[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    select <= next_select;
    select_carry <= next_match == '0;
  end

  // Merge with the window
  always_comb begin
    base_word = select_carry ? carry[CARRY_STAGES-1] : 64'd0;
    for (int k = 0; k < FWD_DEPTH; k++) begin
      base_word = base_word | (select[k] ? entry_word[k] : 64'd0);
    end
  end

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

  // The counters follow the pass's own lookup. The check waits for the
  // first reset, because the pipeline registers hold no passes before it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !reset_n) first_cell |-> assign_dest == write_dest);

  // Write-back and window
  slice_forward_window #(
    .DEPTH (FWD_DEPTH)
  ) u_window (
    .clk           (clk),
    .reset_n       (reset_n),
    .write_valid   (first_cell),
    .write_address (write_dest[8:2]),
    .write_word    (new_word),
    .entry_valid   (entry_valid),
    .entry_address (entry_address),
    .entry_word    (entry_word)
  );

  // Entry 0 drives the array's write port, entries 0 and 1 feed the lookup
  assign newest_valid = entry_valid[1:0];
  assign newest_address = entry_address[1:0];
  assign newest_word = entry_word[1:0];

endmodule
