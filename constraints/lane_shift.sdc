# Lane partition, scan shift mode (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Shift mode: both root muxes pass scan_clk, so every register of the lane shifts on it.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk lane_rclk scan_clk}]
set_load 4 [all_outputs]

# Ports, against the mean scan_clk arrival at the registers
# The tester changes and samples the top's scan pins within 3,000 ps, and the top's route to a lane pin adds 200.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in* scan_en phy_data* core_rst_n desk_pop ctl_lock_count* ctl_bad_limit* ctl_restart}]
set_input_delay {*}$scan_arrival -max 3200 $scan_inputs
set_input_delay {*}$scan_arrival -min 0 $scan_inputs
set_output_delay {*}$scan_arrival -max 3200 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]

# Lane reset
# lane_rst_n stays asynchronous in shift mode. Its input delay only gives the paths a start.
set_input_delay -clock scan_clk 0 [get_ports lane_rst_n]
# Asynchronous reset into its two synchronizers.
set_max_delay -ignore_clock_latency 940 -from [get_ports lane_rst_n] \
  -to [get_pins {u_lane_reset_sync.stage1*/D u_lane_reset_core_sync.stage1*/D}]
# Synchronizer input, no hold relation to scan_clk.
set_false_path -hold -from [get_ports lane_rst_n] \
  -to [get_pins {u_lane_reset_sync.stage1*/D u_lane_reset_core_sync.stage1*/D}]

# Synchronizers between the lane's two clock domains
# In shift both sides of every crossing run on scan_clk. The synchronizer flops are in no chain, and while scan_en
# is 1 every scan flop takes its scan input and every clock gate passes its clock, so what a synchronizer captures
# in shift reaches no chain; scripts/scan_shift.sh shifts every chain from random starts with the synchronizers
# free. Their first stages therefore have no hold relation in shift.
set_false_path -hold -to [get_pins {u_fifo.u_write_pointer_sync.stage1*/D u_fifo.u_read_pointer_sync.stage1*/D
  u_clock_detector.u_toggle_sync.stage1*/D u_restart.u_acknowledge_sync.stage1*/D u_restart.u_request_sync.stage1*/D
  u_status.u_status_sync.stage1*/D}]
