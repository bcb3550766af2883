# Small top for the tests of scripts/flat_timing.sh, shift mode (ps)
# The small lane has no clock muxes, so scan_clk is put on the ports of its clock pins, as the tester would drive them.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_rclk_0}]
set_input_delay -clock scan_clk 3000 [get_ports din]
set_output_delay -clock scan_clk 3000 [get_ports dout]
set_load 4 [get_ports dout]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
