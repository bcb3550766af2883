# Supply checks after the grid: every supply pin on its net, each net in one piece and reaching its pins
# Cells are not placed yet, so the grid is checked without them.
source [file join [file dirname [info script]] supply_nets.tcl]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
