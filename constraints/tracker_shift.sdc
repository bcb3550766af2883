# Tracker top, scan shift mode (ps, fF)

# Clock
# In shift mode each lane's root muxes pass its scan_clk pin, and lane_rclk clocks nothing inside the lane. The
# lanes' timing views are written in func mode, so their arcs at the PHY-side pins count from the lane_rclk pin,
# which must carry a clock; scan_clk is therefore also put on the lane_rclk ports, as if the tester drove them
# with the shift clock, and those arcs are timed against it.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk lane_rclk_*}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Shift mode: the root mux passes scan_clk, so every register of the top shifts on it.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their cells carry 10 percent.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk lane_rclk_* scan_clk}]
set_load 4 [all_outputs]

# Ports, against the mean scan_clk arrival at the registers
# The tester changes and samples every pin within 3,000 ps of scan_clk.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in* scan_en cap_tready trig_ready cfg_req_data* cfg_req_valid cfg_rsp_ready phy_data_*}]
set_input_delay {*}$scan_arrival -max 3000 $scan_inputs
set_input_delay {*}$scan_arrival -min 0 $scan_inputs
set_output_delay {*}$scan_arrival -max 3000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]

# Lane resets
# Each lane_rst_n_k stays asynchronous in shift mode, as in func mode and in the lane's own shift constraints: it
# passes straight to its lane, which synchronizes it. Its input delay only gives the paths a start.
set_input_delay -clock scan_clk 0 [get_ports {lane_rst_n_*}]
# The lane pins are bounded like the synchronizer inputs behind them. Read flat, the lane's own bound from its pin
# to its synchronizers then counts from the top's pin; a 3 ns tester budget on this input would add to the lane's
# 940 ps bound.
set_max_delay -ignore_clock_latency 940 -to [get_pins u_lane*/lane_rst_n]
# Synchronizer inputs inside the lanes, no hold relation to scan_clk.
set_false_path -hold -to [get_pins u_lane*/lane_rst_n]

# Core reset
# core_rst_n stays asynchronous in shift mode. Its input delay only gives the path a start.
set_input_delay -clock scan_clk 0 [get_ports core_rst_n]
# Asynchronous reset into its synchronizer.
set_max_delay -ignore_clock_latency 940 -from [get_ports core_rst_n] -to [get_pins u_reset_fanout.u_sync.stage1*/D]
# Synchronizer input, no hold relation to scan_clk.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_reset_fanout.u_sync.stage1*/D]
