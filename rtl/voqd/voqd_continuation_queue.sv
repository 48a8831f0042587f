// Eight-entry queue of continuations, one for each pass that can be in flight
module voqd_continuation_queue (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        push_valid,
  input  logic [8:0]  push_dest,
  input  logic [7:0]  push_tag,
  input  logic [3:0]  push_reach,
  input  logic [3:0]  push_cells,
  input  logic [15:0] push_seq,
  input  logic        pop,
  output logic        head_valid,
  output logic [8:0]  head_dest,
  output logic [7:0]  head_tag,
  output logic [3:0]  head_reach,
  output logic [3:0]  head_cells,
  output logic [15:0] head_seq
);

  localparam int DEPTH = 8;

  logic [8:0]  entry_dest  [DEPTH];
  logic [7:0]  entry_tag   [DEPTH];
  logic [3:0]  entry_reach [DEPTH];
  logic [3:0]  entry_cells [DEPTH];
  logic [15:0] entry_seq   [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  occupancy;
  logic        pop_entry;

  assign pop_entry = pop & head_valid;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      occupancy     <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop_entry) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + {3'd0, push_valid} - {3'd0, pop_entry};
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_dest[write_pointer]  <= push_dest;
      entry_tag[write_pointer]   <= push_tag;
      entry_reach[write_pointer] <= push_reach;
      entry_cells[write_pointer] <= push_cells;
      entry_seq[write_pointer]   <= push_seq;
    end
  end

  // Head
  assign head_valid = occupancy != 4'd0;
  assign head_dest  = entry_dest[read_pointer];
  assign head_tag   = entry_tag[read_pointer];
  assign head_reach = entry_reach[read_pointer];
  assign head_cells = entry_cells[read_pointer];
  assign head_seq   = entry_seq[read_pointer];

endmodule
