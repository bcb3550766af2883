// Small lane for the bad-input tests of scripts/flat_timing.sh: one register in each clock and a crossing
module lane (core_clk, lane_rclk, scan_clk, d, q);
  input core_clk;
  input lane_rclk;
  input scan_clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R r_lane (.CLK(lane_rclk), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R r_core (.CLK(core_clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R u_out (.A(n2), .Y(q));
endmodule
