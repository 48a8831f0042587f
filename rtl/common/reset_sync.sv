// Reset synchronizer: asynchronous assertion, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic meta_reset_n;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      meta_reset_n <= 1'b0;
      sync_reset_n <= 1'b0;
    end else begin
      meta_reset_n <= 1'b1;
      sync_reset_n <= meta_reset_n;
    end
  end

endmodule
