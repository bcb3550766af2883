# Routed ECO: hold delay at the input buffers of the ports that ECO_PORT_HOLD_PORTS names
#
# In shift mode the PHY words come from the tester, against the mean scan_clk arrival with a minimum delay of 0 ps,
# and reach the lanes' PHY registers, whose clock comes down the lanes' own scan_clk chains. No view of the flow
# shows that path: the functional constraints time these ports against lane_rclk at the lane pin, and the top's
# shift sign-off reads the lanes through their functional views. Run T20's flat timing missed it by up to 7.7 ps
# at FF (phy_data_0, _1 and _6), with the top's port buffer as the only top cell on the path. So each buffer that
# such a port drives takes its RVT flavour where that leaves ECO_HOLD_VT_SETUP_PS of setup slack at SS. Flat timing
# judges the result.
set port_swaps 0
foreach port [get_ports $::env(ECO_PORT_HOLD_PORTS)] {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]] -filter "direction == input"] {
    set inst [$load instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} continue
    set master [get_name $cell]
    if {![regexp {^(BUFx[234]\S*_ASAP7_75t)_(SL|L)$} $master -> base flavour]} continue
    set name [get_full_name $inst]
    replace_cell $name ${base}_R
    set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
    if {$slack ne "" && $slack < $setup_floor} {
      replace_cell $name $master
      continue
    }
    incr port_swaps
  }
}
puts "Port hold: $port_swaps port buffers to RVT"
