// Scan shift through one level's netlist, set up by the run's scan_config.svh
`timescale 1ns/1ps
`include "scan_config.svh"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] observed;
  logic [31:0]       pattern [CHAINS];

  // Shift mode with both resets inactive
`ifdef SCAN_LEVEL_TOP
  voqd dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  plane_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Scan clock, 10 ns
  always #5 clk = ~clk;

  // Each chain gets its own 32-bit Galois LFSR, so chains that are swapped or
  // joined show as a mismatch
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
    scan_in = '0;

    // Outputs are sampled at the falling edge, before the next bits go in
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = pattern[chain][0] ? (pattern[chain] >> 1) ^ 32'h80200003
                                           : pattern[chain] >> 1;
      end
      $display("SCAN %0d %b %b", cycle, observed, scan_in);
    end
    $display("SCAN_DONE %0d", CYCLES);
    $finish;
  end

endmodule
