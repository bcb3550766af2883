# After clock tree synthesis (SKIP_CTS_REPAIR_TIMING = 1): the port budgets follow the built tree, then timing
# repair at SS and FF together and legal placement.

# At the top, the register groups brought to one arrival first (clock_balance.tcl), then the lanes' and SRAMs' clock
# pins back on their own buffers at the scheduled taps, against the balanced mean
if {[info exists ::env(CLOCK_BALANCE_PERCENTILE)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}
if {[info exists ::env(MACRO_CLOCK_TAPS)]} {
  source [file join [file dirname [info script]] macro_clock_attach.tcl]
}

# The constraints again, now that the tree is built: at_mean_arrival gives every port delay a reference pin, so the
# port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Scan chains in order of falling clock arrival, before hold repair
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
if {[info exists ::env(CLOCK_GATE_SLVT)] && $::env(CLOCK_GATE_SLVT) == 1} {
  source [file join [file dirname [info script]] gate_vt.tcl]
}
repair_timing_helper
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/cts_violations.txt
estimate_parasitics -placement

source [file join [file dirname [info script]] supply_nets.tcl]
set ::report_stage cts
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] place_report.tcl]
