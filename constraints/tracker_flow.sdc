# Flow addition to the top's functional constraints (ps), read after flow_scan_enable.sdc. Sign-off reads each mode
# from its own file, without this one.
#
# In shift mode, sign-off times the scan outputs of the lanes' lane_rclk chains (bits 12k to 12k+5) against the mean
# scan_clk arrival at the top's registers, and the lanes' views launch those chains from the lane_rclk pin, which the
# shift constraints drive straight from its port. The functional constraints time the same outputs against
# lane_rclk alone, so the flow gave them no hold delay, and run T7 as routed missed that output hold by 156 ps at SS
# (48 pins). Here they also carry a hold requirement against the mean core_clk arrival at the registers, which in
# shift is scan_clk's (the same root multiplexer and tree). It has no -max value, so it adds no setup check.
set lane_chain_out {}
for {set index 0} {$index < 96} {incr index} {
  if {$index % 12 < 6} {
    lappend lane_chain_out {*}[get_ports "scan_out\[$index\]"]
  }
}
set_output_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay $lane_chain_out
