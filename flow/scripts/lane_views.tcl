# Views of the routed lane for the top: the abstract LEF, or the Liberty model of one corner
# Each corner has its own session, because with several corners loaded every model gets the slow clock-to-output.
# VIEW_MODE=shift writes lane_shift_<corner>.lib from the shift constraints instead. The top reads only its clock
# tree figures at the scan_clk pin (lane_scan_clock.tcl); its other arcs are not used.

set view $::env(VIEW)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set name [expr {$mode eq "func" ? "lane_$view" : "lane_${mode}_$view"}]
read_db $::env(RESULTS_DIR)/6_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/lane.lef
  exit
}

source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $view]_LIB_FILES) {
  read_liberty $library
}

# The model is written from the SDC less its drivers, since a driving cell on the clock port would be counted
# into every arc of the model.
set source [open $::env(PROJECT_ROOT)/constraints/lane_$mode.sdc]
set constraints [open $::env(OBJECTS_DIR)/${name}.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Arcs count from the clock pins through the built tree, on the extracted parasitics. The model keeps the tree's
# insertion delay (min and max clock tree path), which the top's tree builder and timer add at each lane's pin.
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/${name}.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -library_name $name -cell_name lane $::env(RESULTS_DIR)/$name.lib

# The derates into the model's setup and hold values
source [file join [file dirname [info script]] view_derate.tcl]
view_derate_apply $::env(RESULTS_DIR)/$name.lib
