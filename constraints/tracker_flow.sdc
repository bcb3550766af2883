# Flow addition to the top's functional constraints (ps), read after flow_scan_enable.sdc. Sign-off reads each mode
# from its own file, without this one.
#
# In shift mode, sign-off times the scan outputs of the lanes' lane_rclk chains (bits 12k to 12k+5) against the mean
# scan_clk arrival at the top's registers, and the lanes' views launch those chains from the lane_rclk pin, which the
# shift constraints drive straight from its port. The functional constraints time the same outputs against
# lane_rclk alone, so the flow gave them no hold delay, and run T7 as routed missed that output hold by 156 ps at SS
# (48 pins). Here they also carry a hold requirement against the mean core_clk arrival at the registers, which in
# shift is scan_clk's (the same root multiplexer and tree). It has no -max value, so it adds no setup check.
#
# That reference is core_clk's, which enters the root multiplexer straight from its port, while in shift scan_clk
# reaches it through its input buffer and an AND gate: 37 ps later at FF in run T10's sign-off hold report (0.039 ns
# against 0.002 ns at the multiplexer's inputs). T10, repaired to a 12 ps margin at global route against the
# core_clk reference, missed this output hold by 12.4 ps at FF in sign-off (48 pins). The requirement is therefore
# 40 ps beyond the reference (a minimum output delay of -40 ps), which covers that difference at FF.
set lane_chain_out {}
for {set index 0} {$index < 96} {incr index} {
  if {$index % 12 < 6} {
    lappend lane_chain_out {*}[get_ports "scan_out\[$index\]"]
  }
}
set_output_delay {*}[at_mean_arrival core_clk] -min -40 -add_delay $lane_chain_out

# The lanes' views carry no transition limit at their input pins, while every cell behind those pins has the kit's
# 320 ps, so no repair saw their nets: at run T10's global placement the lanes' scan_mode pins stood at up to 1.30 ns,
# scan_clk at 0.94 ns and the configuration inputs (ctl_lock_count) at 0.57 ns. The same limit for every pin of the
# design lets the repairs treat those nets as any other (on T10's placement: 38 buffers in 46 nets).
set_max_transition 320 [current_design]

# Shift-mode capture of the lane outputs
# The flow times func only, where a lane's outputs launch from its core_clk pin. In a capture cycle of shift mode
# (scan_en low under scan_clk) they launch from the lane's scan_clk pin, which hangs on a clock chain of its own, and
# no timing view of the flow shows that launch against the top's registers. Run T17's flat timing read hold +4.7 ps
# at FF in func and -7.3 ps in shift at lane 4's and lane 5's outputs into stream 2's extractor. The clock pins of
# the top's registers behind the lane outputs therefore carry 23 ps of hold uncertainty, 15 ps more than core_clk's
# 8 ps, which the hold repairs see in func. In OpenSTA a pin's uncertainty replaces its clock's for both checks, so
# the same pins also carry core_clk's 30 ps of setup uncertainty (tracker_func.sdc); without that line every flow
# timer would time their setup with none. The two lines add margin only, so they loosen nothing that sign-off reads.
set lane_capture_clocks {}
foreach register [get_fanout -flat -only_cells -endpoints_only -from [get_pins {u_lane*/blk_* u_lane*/sts_*}]] {
  lappend lane_capture_clocks {*}[get_pins -of_objects $register -filter "is_register_clock == 1"]
}
if {![llength $lane_capture_clocks]} {
  error "tracker_flow.sdc: no register captures a lane output"
}
set_clock_uncertainty -hold 23 $lane_capture_clocks
set_clock_uncertainty -setup 30 $lane_capture_clocks

# Shift-mode hold at the PHY inputs
# In shift mode the tester drives phy_data against the mean scan_clk arrival at the top's registers (minimum delay
# 0 ps, tracker_shift.sdc), and each lane's PHY registers take scan_clk down the lane's own chain from the scan_clk
# port, through the lane's root multiplexer and its lane_rclk tree. The flow times func only, where the same ports
# count from lane_rclk at the lane pin with a minimum delay of 150 ps, and no view of the flow shows the shift
# capture. Run T21's flat timing at FF read these paths at 76.1 to 76.5 ps in func in every lane, and down to
# -10.8 ps in shift (phy_data_0; -8.0 ps in lane 1, -5.7 ps in lanes 5 and 7), so the shift figure lay up to 87.3 ps
# under the func one. The minimum delay is therefore taken 95 ps lower here, and the hold repairs, which keep 6 ps
# (tree stage) and 12 ps (global route) of margin in func, leave at least about 20 ps in shift for the worst lane of
# T21. The line has no -max value and tightens hold only.
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock lane_rclk_$lane -min 55 [get_ports phy_data_$lane*]
}
