# Small lane for the tests of scripts/flat_timing.sh, shift mode (ps)
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_rclk}]
