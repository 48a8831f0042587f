// Departure counter update, one departure a cycle.
// The departure word is read the cycle after the departure is captured,
// merged with the two newest departure writes, incremented and loaded into
// the write-back register, which writes both the departure and the mirror
// arrays in the next cycle. The same two entries forward into lookups of
// the mirror array.
module slice_departure_update (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             departure_valid,
  input  logic [8:0]       departure_dest,
  output logic             read_enable,
  output logic [6:0]       read_address,
  input  logic [63:0]      read_data,
  output logic [1:0]       entry_valid,
  output logic [1:0][6:0]  entry_address,
  output logic [1:0][63:0] entry_word,
  output logic             parity_error
);

  logic        merge_valid;
  logic [8:0]  merge_dest;
  logic [1:0]  next_match;
  logic        select_newest;
  logic        select_older;
  logic        select_read;
  logic [63:0] base_word;
  logic [63:0] new_word;

  // Read
  assign read_enable = departure_valid;
  assign read_address = departure_dest[8:2];

  // Compare against the entries as they will stand in the merge cycle
  assign next_match[0] = merge_valid && merge_dest[8:2] == departure_dest[8:2];
  assign next_match[1] = entry_valid[0] && entry_address[0] == departure_dest[8:2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= departure_valid;
    end
    merge_dest <= departure_dest;
    select_newest <= next_match[0];
    select_older <= next_match[1] && !next_match[0];
    select_read <= next_match == 2'b00;
  end

  // Parity of the lane as read
  assign parity_error = merge_valid && ^read_data[{merge_dest[1:0], 4'd0} +: 16];

  // Merge and increment
  assign base_word = (select_newest ? entry_word[0] : 64'd0)
                     | (select_older ? entry_word[1] : 64'd0)
                     | (select_read ? read_data : 64'd0);

  slice_lane_increment u_increment (
    .word   (base_word),
    .lane   (merge_dest[1:0]),
    .amount (2'd1),
    .result (new_word)
  );

  // Write-back and window
  slice_forward_window #(
    .DEPTH (2)
  ) u_window (
    .clk           (clk),
    .reset_n       (reset_n),
    .write_valid   (merge_valid),
    .write_address (merge_dest[8:2]),
    .write_word    (new_word),
    .entry_valid   (entry_valid),
    .entry_address (entry_address),
    .entry_word    (entry_word)
  );

endmodule
