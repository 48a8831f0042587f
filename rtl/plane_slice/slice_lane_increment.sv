// Add to one 15-bit lane of a counter word and refresh its parity bit
module slice_lane_increment (
  input  logic [63:0] word,
  input  logic [1:0]  lane,
  input  logic [1:0]  amount,
  output logic [63:0] result
);

  logic [14:0] count;
  logic [14:0] sum;

  assign count = word[{lane, 4'd0} +: 15];
  assign sum = count + 15'(amount);

  always_comb begin
    result = word;
    result[{lane, 4'd0} +: 16] = {^sum, sum};
  end

endmodule
