// Backlog lookup: enqueue count minus departure count of one destination.
// The enqueue and mirror words are read in cycle 2. In cycle 3 each is merged
// with the two newest writes of its own array, and in cycle 4 the enqueue
// lane takes the enqueue write-back loaded at the end of cycle 3. The
// difference is registered at the end of cycle 4.
module slice_lookup_path (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             check_enable,
  input  logic             lookup_valid,
  input  logic [8:0]       lookup_dest,
  output logic             read_enable,
  output logic [6:0]       read_address,
  input  logic [63:0]      enqueue_data,
  input  logic [63:0]      mirror_data,
  input  logic [1:0]       enqueue_valid,
  input  logic [1:0][6:0]  enqueue_address,
  input  logic [1:0][63:0] enqueue_word,
  input  logic [1:0]       departure_valid,
  input  logic [1:0][6:0]  departure_address,
  input  logic [1:0][63:0] departure_word,
  output logic [14:0]      backlog_count,
  output logic             parity_error
);

  logic        merge_valid;
  logic        merge_check;
  logic [8:0]  merge_dest;
  logic [63:0] enqueue_merged;
  logic [63:0] mirror_merged;
  logic        result_valid;
  logic [8:0]  result_dest;
  logic [14:0] enqueue_count;
  logic [14:0] departure_count;
  logic [14:0] enqueue_latest;

  // Read in cycle 2
  assign read_enable = lookup_valid;
  assign read_address = lookup_dest[8:2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_check <= 1'b0;
    end else begin
      merge_valid <= lookup_valid;
      merge_check <= lookup_valid && check_enable;
    end
    merge_dest <= lookup_dest;
  end

  // Parity of both lanes as read
  assign parity_error = merge_check
                        && (^enqueue_data[{merge_dest[1:0], 4'd0} +: 16]
                            || ^mirror_data[{merge_dest[1:0], 4'd0} +: 16]);

  // Merge in cycle 3
  slice_newest_select #(
    .COUNT (2),
    .WIDTH (64)
  ) u_enqueue_merge (
    .address       (merge_dest[8:2]),
    .entry_valid   (enqueue_valid),
    .entry_address (enqueue_address),
    .entry_data    (enqueue_word),
    .fallback      (enqueue_data),
    .selected      (enqueue_merged)
  );

  slice_newest_select #(
    .COUNT (2),
    .WIDTH (64)
  ) u_mirror_merge (
    .address       (merge_dest[8:2]),
    .entry_valid   (departure_valid),
    .entry_address (departure_address),
    .entry_data    (departure_word),
    .fallback      (mirror_data),
    .selected      (mirror_merged)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= merge_valid;
    end
    result_dest <= merge_dest;
    enqueue_count <= enqueue_merged[{merge_dest[1:0], 4'd0} +: 15];
    departure_count <= mirror_merged[{merge_dest[1:0], 4'd0} +: 15];
  end

  // Latest enqueue write and difference in cycle 4
  always_comb begin
    enqueue_latest = enqueue_count;
    if (enqueue_valid[0] && enqueue_address[0] == result_dest[8:2]) begin
      enqueue_latest = enqueue_word[0][{result_dest[1:0], 4'd0} +: 15];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backlog_count <= '0;
    end else if (result_valid) begin
      backlog_count <= enqueue_latest - departure_count;
    end
  end

endmodule
