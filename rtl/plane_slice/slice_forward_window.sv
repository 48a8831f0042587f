// Write-back register and the history of recent counter writes
module slice_forward_window #(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   write_valid,
  input  logic [6:0]             write_address,
  input  logic [63:0]            write_word,
  output logic [DEPTH-1:0]       entry_valid,
  output logic [DEPTH-1:0][6:0]  entry_address,
  output logic [DEPTH-1:0][63:0] entry_word
);

  // Entry 0 is the write-back register that drives the array's write port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= {entry_valid[DEPTH-2:0], write_valid};
    end
    entry_address <= {entry_address[DEPTH-2:0], write_address};
    entry_word <= {entry_word[DEPTH-2:0], write_word};
  end

endmodule
