# Views of the placed lane for the top: the abstract LEF, or the Liberty model of one corner
# Each corner has its own session, because with several corners loaded every model gets the slow clock-to-output.

set view $::env(VIEW)
read_db $::env(RESULTS_DIR)/3_place.odb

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
set source [open $::env(PROJECT_ROOT)/constraints/lane_func.sdc]
set constraints [open $::env(OBJECTS_DIR)/lane_view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/lane_view.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set library $::env(RESULTS_DIR)/lane_$view.lib
write_timing_model -library_name lane_$view -cell_name lane $library

# The model's arcs count from an ideal clock, as the placed lane is timed, but write_timing_model also records
# the delay of the still unbuffered clock nets (0.6 to 1.7 ns) as the lane's insertion delay, which the top then
# applies on top of those arcs. The insertion entries are removed, so that both levels meet with ideal clocks
# at placement. Views written from a built tree would keep them.
set file [open $library]
set text [read $file]
close $file
regsub -all {\n\s*timing\(\) \{\s+timing_sense : \w+;\s+timing_type : (min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("[^"]*"\);\s+\}\s+cell_fall\(scalar\) \{\s+values\("[^"]*"\);\s+\}\s+\}} $text {} text
if {[string first clock_tree_path $text] >= 0} {
  utl::error FLW 916 "insertion delay left in $library"
}
set file [open $library w]
puts -nonewline $file $text
close $file
