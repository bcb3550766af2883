# After global routing and its repairs: timing on global-route parasitics and the clock figures
#
# With GRT_HOLD_REPAIR = 1 (the top), hold is repaired here first, at SS and FF together on global-route parasitics,
# so that the detailed router lays the hold buffers with the rest of the design. The flow's own repairs after
# global routing stay off (SKIP_INCREMENTAL_REPAIR): in run T4 they did not converge. With GRT_SETUP_REPAIR = 1 one
# setup repair follows the hold repair here. Without the hold step, run T5's
# routed ECO put 1,727 hold buffers into the routed top, and its detailed routing of the changed nets ran over
# 40 minutes before its first pass ended. The margin here is GRT_HOLD_MARGIN, above the tree stage's
# HOLD_SLACK_MARGIN: run T7, repaired here to 6 ps, missed hold by 6.6 ps at FF on the extracted wires in sign-off
# (14 endpoints), and the top's routed ECO mends only small misses, by threshold swaps.
if {[info exists ::env(GRT_HOLD_REPAIR)] && $::env(GRT_HOLD_REPAIR) == 1} {
  estimate_parasitics -global_routing

  # The memories' clock taps chosen again on the routed layers (macro_clock_retap.tcl), until no tap changes; the
  # fourth round only takes back a change that measured worse
  if {[info exists ::env(MACRO_CLOCK_RETAP_PS_UM)]} {
    array unset ::retap_best
    for {set round 1} {$round <= 4} {incr round} {
      set ::retap_moves [expr {$round < 4}]
      global_route -start_incremental
      source [file join [file dirname [info script]] macro_clock_retap.tcl]
      global_route -end_incremental
      estimate_parasitics -global_routing
      puts "Memory clock retap: round $round, [expr {[llength $::retap_nets] / 2}] taps changed"
      if {![llength $::retap_nets]} break
    }
    puts [exec cat $::env(REPORTS_DIR)/macro_clocks_retap.txt]
  }

  # Port delays against the reference registers that sign-off picks on this layout (port_references.tcl)
  if {[info exists ::env(PORT_REFERENCE_CLOCK)]} {
    source [file join [file dirname [info script]] port_references.tcl]
  }
  # The repairs below refuse parasitics older than the last change to the netlist (EST-0104)
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 1
  global_route -start_incremental
  # Slew and capacitance first, on the same parasitics, with the flow's SLEW_MARGIN: run T7 as routed broke the
  # cells' 320 ps slew at 14 pins at SS in sign-off (worst 378 ps), where the placement's repair had met it on
  # estimated wires
  repair_design_helper
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
  # Setup on the same parasitics, with the hold buffers in place (GRT_SETUP_REPAIR = 1, the top)
  if {[info exists ::env(GRT_SETUP_REPAIR)] && $::env(GRT_SETUP_REPAIR) == 1} {
    report_worst_slack -max -digits 1
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -verbose
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 1
  write_guides $::env(RESULTS_DIR)/route.guide
}

source [file join [file dirname [info script]] supply_nets.tcl]
set ::report_stage grt
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] place_report.tcl]
