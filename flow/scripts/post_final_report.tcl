# After the final report: the extracted parasitics read for each corner, since the stock report reads them once and
# leaves the fast corner's hold a few ps off, then the final timing, cell and clock figures
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::report_stage final
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] place_report.tcl]
source [file join [file dirname [info script]] review_paths.tcl]
