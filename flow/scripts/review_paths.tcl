# Paths that the review findings name, from the final database with extracted parasitics, written to
# review_paths.txt: at the lane the PHY inputs' hold at SS and FF (B1) and the FIFO storage read across the
# crossing (L2); at the top the hold at the memories' inputs at FF (B2).
set ::review_file $::env(REPORTS_DIR)/review_paths.txt
file delete -force $::review_file
proc review_checks {title args} {
  set stream [open $::review_file a]
  puts $stream "\n# $title"
  close $stream
  report_checks {*}$args -group_path_count 3 -format full_clock_expanded -digits 1 >> $::review_file
}
if {$::env(DESIGN_NAME) eq "lane"} {
  foreach scene {slow fast} {
    review_checks "B1: hold from phy_data at $scene" -scenes $scene -path_delay min -from [get_ports phy_data*]
    review_checks "L2: FIFO storage to the core-side read register, setup at $scene" -scenes $scene -path_delay max \
      -from [get_pins -hierarchical u_fifo.g_entry*/CLK] -to [get_pins -hierarchical u_fifo.read_data*/D]
    review_checks "L2: FIFO storage to the core-side read register, hold at $scene" -scenes $scene -path_delay min \
      -from [get_pins -hierarchical u_fifo.g_entry*/CLK] -to [get_pins -hierarchical u_fifo.read_data*/D]
  }
} else {
  set memories [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_64x64"]
  set inputs [get_pins -of_objects $memories -filter "direction == input"]
  foreach scene {fast slow} {
    review_checks "B2: hold at the memories' inputs at $scene" -scenes $scene -path_delay min -to $inputs
  }
}
