// Write-back register and history of recent counter writes, kept as a ring.
// Entry 0 is the write-back register that drives the array's write port and
// entry 1 the next older write; both forward into lookups. The older writes
// of the window (ages 2 to DEPTH-1) stand in a ring of DEPTH-2 slots, and a
// tag for each age (valid and slot index) that shifts every cycle keeps their
// order. Each write loads only its own slot, so every other slot's clock is
// gated off. The slot indices always form a permutation: the slot of the
// oldest age is taken by the entry that ages out of entry 1, which is the
// slot the window's oldest write leaves.
//
// The newest entry that matches the word of the pass merging in the next
// cycle is found one cycle ahead, against the window as it will stand after
// the edge, and the merge then ORs the one selected entry (or the fallback,
// the carried read data, if none matched).
module slice_enqueue_ring #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             write_valid,
  input  logic [6:0]       write_address,
  input  logic [63:0]      write_word,
  input  logic [6:0]       probe_address,
  input  logic [63:0]      fallback_word,
  output logic [63:0]      merged_word,
  output logic [1:0]       newest_valid,
  output logic [1:0][6:0]  newest_address,
  output logic [1:0][63:0] newest_word
);

  localparam int RING = DEPTH - 2;
  localparam int INDEX = RING > 1 ? $clog2(RING) : 1;

  initial begin
    assert (DEPTH >= 4 && DEPTH <= 8);
  end

  // Entries 0 and 1
  logic [1:0]                   valid;
  logic [1:0][6:0]              address;
  logic [1:0][63:0]             word;
  // Ring slots and the tags of ages 2 to DEPTH-1
  logic [RING-1:0][6:0]         slot_address;
  logic [RING-1:0][63:0]        slot_word;
  logic [DEPTH-1:2]             age_valid;
  logic [DEPTH-1:2][INDEX-1:0]  age_slot;
  // Compare one cycle ahead and the registered selection
  logic [RING-1:0]              slot_hit;
  logic [DEPTH-1:0]             next_match;
  logic [DEPTH-1:0]             next_select;
  logic [RING-1:0]              next_slot_select;
  logic [1:0]                   select;
  logic [RING-1:0]              slot_select;
  logic                         select_fallback;

  // Valid bits and tags shift on the free clock, and the slot indices
  // reset to a permutation with the valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      age_valid <= '0;
      for (int k = 2; k < DEPTH; k++) begin
        age_slot[k] <= INDEX'(k - 2);
      end
    end else begin
      valid <= {valid[0], write_valid};
      age_valid <= {age_valid[DEPTH-2:2], valid[1]};
      age_slot <= {age_slot[DEPTH-2:2], age_slot[DEPTH-1]};
    end
  end

  // Entries load only when a write enters them
  always_ff @(posedge clk) begin
    if (write_valid) begin
      address[0] <= write_address;
      word[0] <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      address[1] <= address[0];
      word[1] <= word[0];
    end
  end

  for (genvar s = 0; s < RING; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (valid[1] && age_slot[DEPTH-1] == INDEX'(s)) begin
        slot_address[s] <= address[1];
        slot_word[s] <= word[1];
      end
    end
  end

  // After the edge, age 0 holds this cycle's write, age 1 entry 0, age 2
  // entry 1 and age k the entry now of age k-1. The oldest age leaves the
  // window at the edge, so its slot, which the write of entry 1 takes, is
  // left out. A slot index past the last slot, which only an unreset start
  // can hold, matches nothing.
  always_comb begin
    for (int s = 0; s < RING; s++) begin
      slot_hit[s] = slot_address[s] == probe_address;
    end
    next_match[0] = write_valid && write_address == probe_address;
    next_match[1] = valid[0] && address[0] == probe_address;
    next_match[2] = valid[1] && address[1] == probe_address;
    for (int k = 3; k < DEPTH; k++) begin
      next_match[k] = 1'b0;
      for (int s = 0; s < RING; s++) begin
        if (age_slot[k-1] == INDEX'(s)) begin
          next_match[k] = age_valid[k-1] && slot_hit[s];
        end
      end
    end
  end

  // Newest match first
  always_comb begin
    next_select = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (next_match[k]) begin
        next_select = '0;
        next_select[k] = 1'b1;
      end
    end
  end

  // The selected age as a slot, with the tags as they will stand
  always_comb begin
    for (int s = 0; s < RING; s++) begin
      next_slot_select[s] = next_select[2] && age_slot[DEPTH-1] == INDEX'(s);
      for (int k = 3; k < DEPTH; k++) begin
        next_slot_select[s] = next_slot_select[s] || (next_select[k] && age_slot[k-1] == INDEX'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    select <= next_select[1:0];
    slot_select <= next_slot_select;
    select_fallback <= next_match == '0;
  end

  // Merge
  always_comb begin
    merged_word = select_fallback ? fallback_word : 64'd0;
    merged_word = merged_word | (select[0] ? word[0] : 64'd0) | (select[1] ? word[1] : 64'd0);
    for (int s = 0; s < RING; s++) begin
      merged_word = merged_word | (slot_select[s] ? slot_word[s] : 64'd0);
    end
  end

  assign newest_valid = valid;
  assign newest_address = address;
  assign newest_word = word;

endmodule
