// 128-word by 64-bit register file whose read clock runs only in cycles
// that read. The write clock stays free.
module sram_128x64_read_gated (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;

  // The macro's read port loads only at an edge with its enable high, so an
  // edge that the gate stops would have left the read data as it was. The
  // gate's enable is the read enable itself, which the macro also sees.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // A read and a write of one word at one edge return the old word, which
  // the counter forwarding relies on.
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .wclk      (clk)
  );

endmodule
