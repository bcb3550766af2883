# Bad input for scripts/flat_timing.sh: scan_clk is declared in the functional mode, where it reaches no register
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name lane_rclk_0 -period 3300 [get_ports lane_rclk_0]
set_input_delay -clock lane_rclk_0 100 [get_ports din]
set_output_delay -clock core_clk 100 [get_ports dout]
set_load 4 [get_ports dout]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
