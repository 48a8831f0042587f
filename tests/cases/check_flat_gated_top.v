// Top of the gated-clock case: the hierarchy case's top with two clock
// gates. The test enable of u_test_gate is tied low, and its enable falls
// in test mode, so its registers get no clock in shift.
module voqd (clk, request, test_mode, scan_en);
  input clk;
  input request;
  input test_mode;
  input scan_en;

  wire launch;
  wire plane0_backlog_count;
  wire plane0_backlog_count_q;
  wire plane0_credit_out;
  wire plane0_credit_out_q;
  wire plane0_desc_valid;
  wire plane0_desc_valid_q;
  wire plane0_scan_out;
  wire plane0_scan_out_q;
  wire plane1_backlog_count;
  wire plane1_backlog_count_q;
  wire plane1_credit_out;
  wire plane1_credit_out_q;
  wire plane1_desc_valid;
  wire plane1_desc_valid_q;
  wire plane1_scan_out;
  wire plane1_scan_out_q;
  wire plane2_backlog_count;
  wire plane2_backlog_count_q;
  wire plane2_credit_out;
  wire plane2_credit_out_q;
  wire plane2_desc_valid;
  wire plane2_desc_valid_q;
  wire plane2_scan_out;
  wire plane2_scan_out_q;
  wire plane3_backlog_count;
  wire plane3_backlog_count_q;
  wire plane3_credit_out;
  wire plane3_credit_out_q;
  wire plane3_desc_valid;
  wire plane3_desc_valid_q;
  wire plane3_scan_out;
  wire plane3_scan_out_q;

  wire request_clk;
  wire request_q;
  wire functional_enable;
  wire test_enable;
  wire test_clk;
  wire [1:0] test_q;

  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(request), .QN(launch));

  ICGx1_ASAP7_75t_L u_request_gate (.CLK(clk), .ENA(request), .SE(scan_en), .GCLK(request_clk));
  SDFHx1_ASAP7_75t_R request_reg (.CLK(request_clk), .D(request), .SE(scan_en), .SI(launch), .QN(request_q));

  INVx1_ASAP7_75t_R functional_enable_inv (.A(test_mode), .Y(functional_enable));
  TIELOx1_ASAP7_75t_R test_enable_tie (.L(test_enable));
  ICGx1_ASAP7_75t_L u_test_gate (.CLK(clk), .ENA(functional_enable), .SE(test_enable), .GCLK(test_clk));
  DFFHQNx1_ASAP7_75t_R test_reg_0 (.CLK(test_clk), .D(request_q), .QN(test_q[0]));
  DFFHQNx1_ASAP7_75t_R test_reg_1 (.CLK(test_clk), .D(test_q[0]), .QN(test_q[1]));

  plane_slice u_plane0 (.clk(clk), .rst_n(launch), .test_mode(launch), .scan_en(launch), .scan_in(launch), .lookup_valid(launch), .assign_count(launch), .dep_valid(launch), .credit_in(launch), .backlog_count(plane0_backlog_count), .credit_out(plane0_credit_out), .desc_valid(plane0_desc_valid), .scan_out(plane0_scan_out));
  DFFHQNx1_ASAP7_75t_R plane0_backlog_count_reg (.CLK(clk), .D(plane0_backlog_count), .QN(plane0_backlog_count_q));
  DFFHQNx1_ASAP7_75t_R plane0_credit_out_reg (.CLK(clk), .D(plane0_credit_out), .QN(plane0_credit_out_q));
  DFFHQNx1_ASAP7_75t_R plane0_desc_valid_reg (.CLK(clk), .D(plane0_desc_valid), .QN(plane0_desc_valid_q));
  DFFHQNx1_ASAP7_75t_R plane0_scan_out_reg (.CLK(clk), .D(plane0_scan_out), .QN(plane0_scan_out_q));

  plane_slice u_plane1 (.clk(clk), .rst_n(launch), .test_mode(launch), .scan_en(launch), .scan_in(launch), .lookup_valid(launch), .assign_count(launch), .dep_valid(launch), .credit_in(launch), .backlog_count(plane1_backlog_count), .credit_out(plane1_credit_out), .desc_valid(plane1_desc_valid), .scan_out(plane1_scan_out));
  DFFHQNx1_ASAP7_75t_R plane1_backlog_count_reg (.CLK(clk), .D(plane1_backlog_count), .QN(plane1_backlog_count_q));
  DFFHQNx1_ASAP7_75t_R plane1_credit_out_reg (.CLK(clk), .D(plane1_credit_out), .QN(plane1_credit_out_q));
  DFFHQNx1_ASAP7_75t_R plane1_desc_valid_reg (.CLK(clk), .D(plane1_desc_valid), .QN(plane1_desc_valid_q));
  DFFHQNx1_ASAP7_75t_R plane1_scan_out_reg (.CLK(clk), .D(plane1_scan_out), .QN(plane1_scan_out_q));

  plane_slice u_plane2 (.clk(clk), .rst_n(launch), .test_mode(launch), .scan_en(launch), .scan_in(launch), .lookup_valid(launch), .assign_count(launch), .dep_valid(launch), .credit_in(launch), .backlog_count(plane2_backlog_count), .credit_out(plane2_credit_out), .desc_valid(plane2_desc_valid), .scan_out(plane2_scan_out));
  DFFHQNx1_ASAP7_75t_R plane2_backlog_count_reg (.CLK(clk), .D(plane2_backlog_count), .QN(plane2_backlog_count_q));
  DFFHQNx1_ASAP7_75t_R plane2_credit_out_reg (.CLK(clk), .D(plane2_credit_out), .QN(plane2_credit_out_q));
  DFFHQNx1_ASAP7_75t_R plane2_desc_valid_reg (.CLK(clk), .D(plane2_desc_valid), .QN(plane2_desc_valid_q));
  DFFHQNx1_ASAP7_75t_R plane2_scan_out_reg (.CLK(clk), .D(plane2_scan_out), .QN(plane2_scan_out_q));

  plane_slice u_plane3 (.clk(clk), .rst_n(launch), .test_mode(launch), .scan_en(launch), .scan_in(launch), .lookup_valid(launch), .assign_count(launch), .dep_valid(launch), .credit_in(launch), .backlog_count(plane3_backlog_count), .credit_out(plane3_credit_out), .desc_valid(plane3_desc_valid), .scan_out(plane3_scan_out));
  DFFHQNx1_ASAP7_75t_R plane3_backlog_count_reg (.CLK(clk), .D(plane3_backlog_count), .QN(plane3_backlog_count_q));
  DFFHQNx1_ASAP7_75t_R plane3_credit_out_reg (.CLK(clk), .D(plane3_credit_out), .QN(plane3_credit_out_q));
  DFFHQNx1_ASAP7_75t_R plane3_desc_valid_reg (.CLK(clk), .D(plane3_desc_valid), .QN(plane3_desc_valid_q));
  DFFHQNx1_ASAP7_75t_R plane3_scan_out_reg (.CLK(clk), .D(plane3_scan_out), .QN(plane3_scan_out_q));
endmodule
