# Flow addition to a level's functional constraints (ps)
# The flow reads <level>_func.sdc followed by this file. With the scan enable free, the flow also times the shift
# paths from each scan flop's QN to the next flop's SI, and repairs their hold. In shift, scan_clk reaches every
# flop through the same root muxes and trees as the functional clocks, so the skew between neighbours in a chain
# is the one timed here. Sign-off reads each mode from its own file, with scan_en held at 0 in func.
unset_case_analysis [get_ports scan_en]
# scan_en then starts paths to every scan flop and clock gate. It counts from each clock's mean arrival at the
# registers, so that its fan-out is buffered and timed in every domain like a register output.
foreach clock [all_clocks] {
  set_input_delay {*}[at_mean_arrival [get_name $clock]] -add_delay 0 [get_ports scan_en]
}
# Each of those delays is meant for its own clock's registers only: scan_en as counted from one clock is not timed
# into another clock's registers, where the clocks share no period.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {[get_name $launch] ne [get_name $capture]} {
      set_false_path -from $launch -through [get_ports scan_en] -to $capture
    }
  }
}
