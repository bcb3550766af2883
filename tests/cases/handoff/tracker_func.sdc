# Small tracker of tests/handoff_fails.sh, functional mode (ps, fF)
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The output register is scheduled 20 ps early. Before the tree that is an ideal latency on its pin, after it the
# pin hangs on a tap of its own.
set early_clocks [get_pins r_top/CLK]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -20 $early_clocks
}

source /opt/signoff/sdc.tcl
foreach clock {clk} {
  set arrival($clock) [at_mean_arrival $clock]
}
set_input_delay {*}$arrival(clk) -max 300 [get_ports din]
set_input_delay {*}$arrival(clk) -min 0 [get_ports din]
set_output_delay {*}[at_mean_arrival clk] -max 300 [get_ports dout]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports dout]

# The chip holds din for two cycles, so setup has two periods and hold stays at the launching edge.
set_multicycle_path 2 -setup -from [get_ports din] \
  -to [get_pins u_lane0/din]
set_multicycle_path 1 -hold -from [get_ports din] -to [get_pins u_lane0/din]
