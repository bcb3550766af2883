# Clock tree figures for the run records: skew and latency of each clock at SS and FF, written to
# clock_tree_STAGE.txt, where ::report_stage names the stage
set clock_file $::env(REPORTS_DIR)/clock_tree_$::report_stage.txt
file delete -force $clock_file
foreach scene {slow fast} {
  report_clock_skew -scenes $scene -setup -digits 1 >> $clock_file
  report_clock_skew -scenes $scene -hold -digits 1 >> $clock_file
  report_clock_latency -scenes $scene -digits 1 >> $clock_file
}
