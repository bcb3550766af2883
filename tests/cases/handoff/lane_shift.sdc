# Small lane of tests/handoff_fails.sh, scan shift mode (ps, fF)
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 100 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
source /opt/signoff/sdc.tcl
set arrival [at_mean_arrival clk]
set_input_delay {*}$arrival -max 3000 [get_ports din]
set_input_delay {*}$arrival -min 0 [get_ports din]
set_output_delay {*}$arrival -max 3000 [get_ports dout]
set_output_delay {*}$arrival -min 0 [get_ports dout]
