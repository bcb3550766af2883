# After global routing and its repairs: timing on global-route parasitics and the clock figures
source [file join [file dirname [info script]] supply_nets.tcl]
set ::report_stage grt
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] place_report.tcl]
