// Descriptors for the cells assigned to this plane
module slice_descriptor_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  assign_count,
  input  logic [8:0]  assign_dest,
  input  logic [7:0]  assign_tag,
  input  logic [15:0] assign_seq,
  output logic [1:0]  desc_valid,
  output logic [65:0] desc_data
);

  logic [15:0] next_seq;

  assign next_seq = assign_seq + 16'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid <= '0;
    end else begin
      desc_valid <= {assign_count == 2'd2, assign_count != 2'd0};
    end
    desc_data <= {assign_dest, assign_tag, next_seq, assign_dest, assign_tag, assign_seq};
  end

endmodule
