# Bad input for scripts/flat_timing.sh: an output budget that leaves no setup time after r_top, and a hold margin
# that the lane's path into r_top does not meet
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name lane_rclk_0 -period 3300 [get_ports lane_rclk_0]
set_clock_uncertainty -hold 200 [get_clocks core_clk]
set_input_delay -clock lane_rclk_0 100 [get_ports din]
set_output_delay -clock core_clk 900 [get_ports dout]
set_load 4 [get_ports dout]
