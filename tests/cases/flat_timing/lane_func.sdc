# Small lane for the bad-input tests of scripts/flat_timing.sh (ps)
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name lane_rclk -period 3300 [get_ports lane_rclk]
# The crossing into the core register is bounded, with no hold relation.
set_max_delay -ignore_clock_latency 940 -from [get_clocks lane_rclk] -to [get_pins r_core/D]
set_false_path -hold -from [get_clocks lane_rclk] -to [get_pins r_core/D]
