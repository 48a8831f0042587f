// Partition netlist with two faulty scan chains: chain 1 has an inverter
// behind its last flop, and chain 2 is not stitched to its output
module plane_slice (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire low;
  wire chain0_first;
  wire chain1_first;
  wire chain1_second;
  wire chain1_last;
  wire chain2_open;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));

  SDFHx1_ASAP7_75t_R chain0_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first));
  SDFHx1_ASAP7_75t_R chain0_b (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_first), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
  SDFHx1_ASAP7_75t_R chain1_b (.CLK(clk), .D(low), .SE(scan_en), .SI(chain1_first), .QN(chain1_second));
  SDFHx1_ASAP7_75t_R chain1_c (.CLK(clk), .D(low), .SE(scan_en), .SI(chain1_second), .QN(chain1_last));
  INVx1_ASAP7_75t_R chain1_inverter (.A(chain1_last), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L chain2_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_open));
  BUFx2_ASAP7_75t_R chain2_tie (.A(low), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_SL chain3_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
endmodule
