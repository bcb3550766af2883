// Small top for the bad-input tests of scripts/flat_timing.sh: one lane, two registers and a register file
module tracker (core_clk, lane_rclk_0, scan_clk, din, dout);
  input core_clk;
  input lane_rclk_0;
  input scan_clk;
  input din;
  output dout;
  wire n_q;
  wire n_out;
  lane u_lane0 (.core_clk(core_clk), .lane_rclk(lane_rclk_0), .scan_clk(scan_clk), .d(din), .q(n_q));
  DFFHQNx1_ASAP7_75t_R r_top (.CLK(core_clk), .D(n_q), .QN(n_out));
  INVx1_ASAP7_75t_R u_dout (.A(n_out), .Y(dout));
  fakeregfile_64x64 u_file (.rclk(core_clk), .wclk(core_clk));
endmodule
