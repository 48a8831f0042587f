// Partition whose lookup register takes its clock through 40 buffers, some
// 900 ps at SS after every other register of the design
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

  wire [40:1] late_clk;
  wire lookup_q;
  wire assign_q;
  wire credit_q;
  wire departure_q;
  wire reset_q;

  BUFx2_ASAP7_75t_R clock_delay_0 (.A(clk), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R clock_delay_1 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R clock_delay_2 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R clock_delay_3 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R clock_delay_4 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R clock_delay_5 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_R clock_delay_6 (.A(late_clk[6]), .Y(late_clk[7]));
  BUFx2_ASAP7_75t_R clock_delay_7 (.A(late_clk[7]), .Y(late_clk[8]));
  BUFx2_ASAP7_75t_R clock_delay_8 (.A(late_clk[8]), .Y(late_clk[9]));
  BUFx2_ASAP7_75t_R clock_delay_9 (.A(late_clk[9]), .Y(late_clk[10]));
  BUFx2_ASAP7_75t_R clock_delay_10 (.A(late_clk[10]), .Y(late_clk[11]));
  BUFx2_ASAP7_75t_R clock_delay_11 (.A(late_clk[11]), .Y(late_clk[12]));
  BUFx2_ASAP7_75t_R clock_delay_12 (.A(late_clk[12]), .Y(late_clk[13]));
  BUFx2_ASAP7_75t_R clock_delay_13 (.A(late_clk[13]), .Y(late_clk[14]));
  BUFx2_ASAP7_75t_R clock_delay_14 (.A(late_clk[14]), .Y(late_clk[15]));
  BUFx2_ASAP7_75t_R clock_delay_15 (.A(late_clk[15]), .Y(late_clk[16]));
  BUFx2_ASAP7_75t_R clock_delay_16 (.A(late_clk[16]), .Y(late_clk[17]));
  BUFx2_ASAP7_75t_R clock_delay_17 (.A(late_clk[17]), .Y(late_clk[18]));
  BUFx2_ASAP7_75t_R clock_delay_18 (.A(late_clk[18]), .Y(late_clk[19]));
  BUFx2_ASAP7_75t_R clock_delay_19 (.A(late_clk[19]), .Y(late_clk[20]));
  BUFx2_ASAP7_75t_R clock_delay_20 (.A(late_clk[20]), .Y(late_clk[21]));
  BUFx2_ASAP7_75t_R clock_delay_21 (.A(late_clk[21]), .Y(late_clk[22]));
  BUFx2_ASAP7_75t_R clock_delay_22 (.A(late_clk[22]), .Y(late_clk[23]));
  BUFx2_ASAP7_75t_R clock_delay_23 (.A(late_clk[23]), .Y(late_clk[24]));
  BUFx2_ASAP7_75t_R clock_delay_24 (.A(late_clk[24]), .Y(late_clk[25]));
  BUFx2_ASAP7_75t_R clock_delay_25 (.A(late_clk[25]), .Y(late_clk[26]));
  BUFx2_ASAP7_75t_R clock_delay_26 (.A(late_clk[26]), .Y(late_clk[27]));
  BUFx2_ASAP7_75t_R clock_delay_27 (.A(late_clk[27]), .Y(late_clk[28]));
  BUFx2_ASAP7_75t_R clock_delay_28 (.A(late_clk[28]), .Y(late_clk[29]));
  BUFx2_ASAP7_75t_R clock_delay_29 (.A(late_clk[29]), .Y(late_clk[30]));
  BUFx2_ASAP7_75t_R clock_delay_30 (.A(late_clk[30]), .Y(late_clk[31]));
  BUFx2_ASAP7_75t_R clock_delay_31 (.A(late_clk[31]), .Y(late_clk[32]));
  BUFx2_ASAP7_75t_R clock_delay_32 (.A(late_clk[32]), .Y(late_clk[33]));
  BUFx2_ASAP7_75t_R clock_delay_33 (.A(late_clk[33]), .Y(late_clk[34]));
  BUFx2_ASAP7_75t_R clock_delay_34 (.A(late_clk[34]), .Y(late_clk[35]));
  BUFx2_ASAP7_75t_R clock_delay_35 (.A(late_clk[35]), .Y(late_clk[36]));
  BUFx2_ASAP7_75t_R clock_delay_36 (.A(late_clk[36]), .Y(late_clk[37]));
  BUFx2_ASAP7_75t_R clock_delay_37 (.A(late_clk[37]), .Y(late_clk[38]));
  BUFx2_ASAP7_75t_R clock_delay_38 (.A(late_clk[38]), .Y(late_clk[39]));
  BUFx2_ASAP7_75t_R clock_delay_39 (.A(late_clk[39]), .Y(late_clk[40]));

  DFFHQNx1_ASAP7_75t_R lookup_reg (.CLK(late_clk[40]), .D(lookup_valid), .QN(lookup_q));
  DFFHQNx1_ASAP7_75t_R backlog_reg (.CLK(clk), .D(lookup_q), .QN(backlog_count));
  DFFHQNx1_ASAP7_75t_R assign_reg (.CLK(clk), .D(assign_count), .QN(assign_q));
  DFFHQNx1_ASAP7_75t_R credit_reg (.CLK(clk), .D(credit_in), .QN(credit_out));
  DFFHQNx1_ASAP7_75t_R departure_reg (.CLK(clk), .D(dep_valid), .QN(departure_q));
  DFFHQNx1_ASAP7_75t_R reset_reg (.CLK(clk), .D(rst_n), .QN(reset_q));
  DFFHQNx1_ASAP7_75t_R desc_reg (.CLK(clk), .D(departure_q), .QN(desc_valid));
  SDFHx1_ASAP7_75t_R scan_reg (.CLK(clk), .D(assign_q), .SE(scan_en), .SI(scan_in), .QN(scan_out));
endmodule
