// Holds the AXI divider's enable unknown, as a flop without a reset would
// leave it, so axi_phase and the AXI port never become known
module check_four_state_unknown;
  initial begin
    force voqd_clock_reset.divider_enable = 1'bx;
  end
endmodule

bind voqd_clock_reset check_four_state_unknown u_unknown ();
