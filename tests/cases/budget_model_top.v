// One register into the partition's din[0] and one from its dout
module budget_top (clk, result);
  input clk;
  output result;
  wire launch_q, slice_out, slice_clk;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(result), .QN(launch_q));
  BUFx4_ASAP7_75t_L slice_buffer (.A(clk), .Y(slice_clk));
  slice u_slice (.clk(slice_clk), .din({1'b0, launch_q}), .test_mode(1'b0), .dout(slice_out));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(slice_out), .QN(result));
endmodule
