# After detailed placement: legal cells, every cell on the grid, then the placed figures

# check_placement stops the stage on any violation
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/place_violations.txt

source [file join [file dirname [info script]] supply_nets.tcl]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/place_grid_$net.rpt
}

source [file join [file dirname [info script]] place_report.tcl]
