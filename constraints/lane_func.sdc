# Lane partition, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name lane_rclk -period 3300 [get_ports lane_rclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks lane_rclk]
set_clock_uncertainty -hold 8 [get_clocks lane_rclk]

# Test controls
# Functional mode: both root muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk lane_rclk scan_clk}]
set_load 4 [all_outputs]

# PHY word, timed against lane_rclk at the pin
set_input_delay -clock lane_rclk -max 1500 [get_ports phy_data*]
set_input_delay -clock lane_rclk -min 150 [get_ports phy_data*]

# Core side, against the mean core_clk arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n desk_pop ctl_lock_count* ctl_bad_limit* ctl_restart}]
set core_outputs [get_ports {blk_* sts_*}]
set_input_delay {*}$core_arrival -max 550 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 450 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Scan ports in functional mode, each against the clock of its chain: scan_in[5:0] and scan_out[5:0] belong to the
# lane_rclk chains, scan_in[11:6] and scan_out[11:6] to the core_clk chains. In functional mode a scan input reaches
# only the unselected scan inputs of the flops, and a scan output shows the functional state of its chain's last
# flop. The budgets are those of the lane's other core-side ports.
set rclk_arrival [at_mean_arrival lane_rclk]
set rclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set rclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set core_scan_in [get_ports {scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$rclk_arrival -max 550 $rclk_scan_in
set_input_delay {*}$rclk_arrival -min 0 $rclk_scan_in
set_output_delay {*}$rclk_arrival -max 450 $rclk_scan_out
set_output_delay {*}$rclk_arrival -min 0 $rclk_scan_out
set_input_delay {*}$core_arrival -max 550 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 450 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# Lane reset
# lane_rst_n is asynchronous to both clocks. Its input delay only gives the paths a start.
set_input_delay -clock lane_rclk 0 [get_ports lane_rst_n]
# Asynchronous reset into one two-flop synchronizer in each domain, bounded below one core period.
set_max_delay -ignore_clock_latency 940 -from [get_ports lane_rst_n] \
  -to [get_pins {u_lane_reset_sync.stage1*/D u_lane_reset_core_sync.stage1*/D}]
# Synchronizer input, no hold relation to any clock.
set_false_path -hold -from [get_ports lane_rst_n] \
  -to [get_pins {u_lane_reset_sync.stage1*/D u_lane_reset_core_sync.stage1*/D}]

# Crossings from lane_rclk to core_clk
# Every crossing is bounded below one core period, shorter than the two-flop synchronizer latency, and has no
# hold relation. No clock groups are declared between the two clocks because they would remove these bounds.
set rclk_to_core [get_pins {u_fifo.u_write_pointer_sync.stage1*/D u_clock_detector.u_toggle_sync.stage1*/D
  u_restart.u_acknowledge_sync.stage1*/D u_status.u_status_sync.stage1*/D}]
# Gray write pointer, clock-present toggle, restart acknowledge, lock and overflow levels into their synchronizers.
set_max_delay -ignore_clock_latency 940 -from [get_clocks lane_rclk] -to $rclk_to_core
# Synchronizer inputs, no hold relation between the clocks.
set_false_path -hold -from [get_clocks lane_rclk] -to $rclk_to_core
# FIFO storage into the core-side read register. An entry and the write pointer that covers it change at the same
# lane edge; the read side selects the entry only once that pointer has passed the two-flop core_clk synchronizer,
# two core edges (1.88 ns) later, so a bound of 940 ps from the lane edge keeps the entry settled when it is read.
set_max_delay -ignore_clock_latency 940 -from [get_clocks lane_rclk] -to [get_pins u_fifo.read_data*/D]
# The entry does not change until the read pointer has passed back through its synchronizer, no hold relation.
set_false_path -hold -from [get_clocks lane_rclk] -to [get_pins u_fifo.read_data*/D]

# Crossings from core_clk to lane_rclk
set core_to_rclk [get_pins {u_fifo.u_read_pointer_sync.stage1*/D u_restart.u_request_sync.stage1*/D}]
# Gray read pointer and restart request into their synchronizers.
set_max_delay -ignore_clock_latency 940 -from [get_clocks core_clk] -to $core_to_rclk
# Synchronizer inputs, no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_rclk
# Lane settings. The lane side copies them in every lane cycle while the restart request, synchronized into
# lane_rclk, is up. A settings write changes them and raises ctl_restart at the same core edge; a cause seen during
# a handshake runs one more full round, which copies them again once they are steady, and after a core reset the
# second round comes from clock-present. A copy taken while they change is always taken again, so only the bound
# matters.
set_max_delay -ignore_clock_latency 940 -from [get_clocks core_clk] \
  -to [get_pins {u_lock.lock_count_copy*/D u_lock.bad_limit_copy*/D}]
# A copy torn by a change is replaced by the next round's, no hold relation.
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins {u_lock.lock_count_copy*/D u_lock.bad_limit_copy*/D}]
