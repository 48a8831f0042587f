// Partition of the gated-clock case: every register on the partition's clock
module plane_slice (clk, rst_n, test_mode, scan_en, scan_in, scan_out, lookup_valid,
    backlog_count, assign_count, credit_out, desc_valid, dep_valid, credit_in);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;
  input lookup_valid;
  output backlog_count;
  input assign_count;
  output credit_out;
  output desc_valid;
  input dep_valid;
  input credit_in;

  wire lookup_q;
  wire assign_q;
  wire credit_q;
  wire departure_q;
  wire reset_q;

  DFFHQNx1_ASAP7_75t_R lookup_reg (.CLK(clk), .D(lookup_valid), .QN(lookup_q));
  DFFHQNx1_ASAP7_75t_R backlog_reg (.CLK(clk), .D(lookup_q), .QN(backlog_count));
  DFFHQNx1_ASAP7_75t_R assign_reg (.CLK(clk), .D(assign_count), .QN(assign_q));
  DFFHQNx1_ASAP7_75t_R credit_reg (.CLK(clk), .D(credit_in), .QN(credit_out));
  DFFHQNx1_ASAP7_75t_R departure_reg (.CLK(clk), .D(dep_valid), .QN(departure_q));
  DFFHQNx1_ASAP7_75t_R reset_reg (.CLK(clk), .D(rst_n), .QN(reset_q));
  DFFHQNx1_ASAP7_75t_R desc_reg (.CLK(clk), .D(departure_q), .QN(desc_valid));
  SDFHx1_ASAP7_75t_R scan_reg (.CLK(clk), .D(assign_q), .SE(scan_en), .SI(scan_in), .QN(scan_out));
endmodule
