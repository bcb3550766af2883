# Small top for the bad-input tests of scripts/flat_timing.sh (ps)
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name lane_rclk_0 -period 3300 [get_ports lane_rclk_0]
set_input_delay -clock lane_rclk_0 100 [get_ports din]
set_output_delay -clock core_clk 100 [get_ports dout]
set_load 4 [get_ports dout]
# On-chip variation, as in the top's own constraints
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
