# Tracker top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_rclk_$lane -period 3300 [get_ports lane_rclk_$lane]
}
set_clock_uncertainty -setup 100 [get_clocks lane_rclk_*]
set_clock_uncertainty -hold 8 [get_clocks lane_rclk_*]

# Test controls
# Functional mode: the root mux passes core_clk.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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

# Scheduled clock offsets at SS (ps, negative is early)
#
# | clock pins                            | offset | reason                                                        |
# |---------------------------------------|--------|---------------------------------------------------------------|
# | clk of the four reassembly SRAMs      |    -80 | covers the 50 ps SRAM input hold and gives the read data time |
# |                                       |        | to reach the record readout                                   |
# | rclk and wclk of both register files  |    -80 | read data comes about 240 ps after rclk and must pass the     |
# |                                       |        | forward mux and the 12-bit update in the same cycle           |
# | state pipeline write-data registers   |      0 | up to +60 may lend the update cycle time from the write-back  |
# |                                       |        | cycle, held at 0 while placed timing does not need it         |
#
# Before the tree the offsets are ideal latencies on the pins. After it each pin hangs on a buffer of its own at a
# tap chosen from measured arrivals, so the table is not applied once the tree is built.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
set file_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64"] -filter "name =~ *clk"]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -80 $sram_clocks
  set_clock_latency -80 $file_clocks
}

# Capture stream, trigger and configuration, against the mean core_clk arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 470 [get_ports cap_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports cap_tready]
set_output_delay {*}$core_arrival -max 470 [get_ports {cap_tdata* cap_tkeep* cap_tlast cap_tvalid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {cap_tdata* cap_tkeep* cap_tlast cap_tvalid}]
set_input_delay {*}$core_arrival -max 330 [get_ports trig_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports trig_ready]
set_output_delay {*}$core_arrival -max 330 [get_ports {trig_data* trig_valid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {trig_data* trig_valid}]
set_input_delay {*}$core_arrival -max 420 [get_ports {cfg_req_data* cfg_req_valid cfg_rsp_ready}]
set_input_delay {*}$core_arrival -min 0 [get_ports {cfg_req_data* cfg_req_valid cfg_rsp_ready}]
set_output_delay {*}$core_arrival -max 420 [get_ports {cfg_req_ready cfg_rsp_data* cfg_rsp_valid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {cfg_req_ready cfg_rsp_data* cfg_rsp_valid}]

# Scan ports in functional mode
# Each scan port is timed against the clock of its chain: bits 12k to 12k+5 belong to lane k's lane_rclk chains,
# bits 12k+6 to 12k+11 to its core_clk chains, and bits 96 to 135 to the top's own core_clk chains. In functional
# mode a scan input reaches only the unselected scan inputs of the flops, and a scan output shows the functional
# state of its chain's last flop.
set core_scan_in {}
set core_scan_out {}
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_arrival($lane) [at_mean_arrival lane_rclk_$lane]
}
for {set index 0} {$index < 136} {incr index} {
  set lane [expr {$index / 12}]
  if {$index < 96 && $index % 12 < 6} {
    set_input_delay {*}$lane_arrival($lane) -max 470 [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$lane_arrival($lane) -min 0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$lane_arrival($lane) -max 470 [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$lane_arrival($lane) -min 0 [get_ports "scan_out\[$index\]"]
  } else {
    lappend core_scan_in {*}[get_ports "scan_in\[$index\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$index\]"]
  }
}
set_input_delay {*}$core_arrival -max 470 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 470 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# PHY words, timed against their lane_rclk at the pin
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock lane_rclk_$lane -max 1500 [get_ports phy_data_$lane*]
  set_input_delay -clock lane_rclk_$lane -min 150 [get_ports phy_data_$lane*]
}

# Core reset
# core_rst_n is asynchronous. Its input delay only gives the path a start.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# Asynchronous reset into its two-flop synchronizer, bounded below one core period.
set_max_delay -ignore_clock_latency 940 -from [get_ports core_rst_n] -to [get_pins u_reset_fanout.u_sync.stage1*/D]
# Synchronizer input, no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_reset_fanout.u_sync.stage1*/D]

# Lane resets
# Each lane_rst_n_k passes straight to its lane, which synchronizes it in both of its domains.
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock lane_rclk_$lane 0 [get_ports lane_rst_n_$lane]
}
# The lane pins are bounded like the synchronizer inputs behind them.
set_max_delay -ignore_clock_latency 940 -to [get_pins u_lane*/lane_rst_n]
# Synchronizer inputs inside the lanes, no hold relation.
set_false_path -hold -to [get_pins u_lane*/lane_rst_n]
