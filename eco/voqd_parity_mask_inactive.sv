// Health mask held inactive, for the proof that ECO 2 changes nothing else
module voqd_parity_mask (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       clk,
  input  logic [3:0] backlog_parity,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] health_mask
);

  assign health_mask = 4'hF;

endmodule
