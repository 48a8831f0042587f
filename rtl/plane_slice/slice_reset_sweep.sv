// Counter array clearing after a core reset
module slice_reset_sweep (
  input  logic       clk,
  input  logic       reset_n,
  output logic       sweep_running,
  output logic [6:0] sweep_address,
  output logic       ready,
  output logic       active
);

  // Address 0 is rewritten while the reset is held
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_running <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_running) begin
      sweep_running <= sweep_address != 7'd127;
      sweep_address <= sweep_address + 7'd1;
    end
  end

  assign ready = reset_n && !sweep_running;

  always_ff @(posedge clk) begin
    active <= ready;
  end

endmodule
