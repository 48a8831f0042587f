// Newest matching forwarding entry, else the fallback data
module slice_newest_select #(
  parameter int COUNT = 2,
  parameter int WIDTH = 64
) (
  input  logic [6:0]                  address,
  input  logic [COUNT-1:0]            entry_valid,
  input  logic [COUNT-1:0][6:0]       entry_address,
  input  logic [COUNT-1:0][WIDTH-1:0] entry_data,
  input  logic [WIDTH-1:0]            fallback,
  output logic [WIDTH-1:0]            selected
);

  // Entry 0 is the newest and is applied last, so it sits next to the output
  always_comb begin
    selected = fallback;
    for (int k = COUNT - 1; k >= 0; k--) begin
      if (entry_valid[k] && entry_address[k] == address) begin
        selected = entry_data[k];
      end
    end
  end

endmodule
