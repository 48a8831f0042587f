// Add to one 15-bit lane of a counter word and refresh its parity bit
module slice_lane_increment (
  input  logic [63:0] word,
  input  logic [1:0]  lane,
  input  logic [1:0]  amount,
  output logic [63:0] result
);

  logic [14:0] count;
  logic [14:0] sum;

  // Lanes are picked and written at constant offsets. A part-select written
  // at a variable offset came out of the mutation flow's netlist as an
  // out-of-range select, which its simulator read as zero.
  always_comb begin
    count = '0;
    for (int index = 0; index < 4; index++) begin
      if (lane == 2'(index)) begin
        count = word[16*index +: 15];
      end
    end

    sum = count + 15'(amount);

    result = word;
    for (int index = 0; index < 4; index++) begin
      if (lane == 2'(index)) begin
        result[16*index +: 16] = {^sum, sum};
      end
    end
  end

endmodule
