# After clock tree synthesis (SKIP_CTS_REPAIR_TIMING = 1): the port budgets follow the built tree, then timing
# repair at SS and FF together and legal placement.

# At the top, clock wires longer than CLOCK_NET_MAX_WIRE_UM are split by buffers first, so that the balance below
# counts them. The tree builder leaves a gated clock's last buffer driving sinks up to 50 um apart (run T10: seven
# of stream 0's reassembly flip-flops 51 um from their leaf buffer), and the routed leaf wires broke sign-off's
# 60 ps clock slew at TT at 31 pins (87.6 ps). On T10's tree, with the flow's M5 clock wire estimate, 45 um split 78
# nets with 104 buffers and took the worst estimated clock slew at SS from 65.7 to 52.1 ps (60 um: 50 nets, 56
# buffers, 59.4 ps). The routed wires ran longer than the estimate, so the limit is 40 um.
if {[info exists ::env(CLOCK_NET_MAX_WIRE_UM)]} {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(CLOCK_NET_MAX_WIRE_UM)
}
# Then the register groups brought to one arrival (clock_balance.tcl), then the lanes' and SRAMs' clock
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

# At the top, the port delays again against sign-off's reference registers and shift mode (port_references.tcl)
if {[info exists ::env(PORT_REFERENCE_CLOCK)]} {
  source [file join [file dirname [info script]] port_references.tcl]
}
if {[info exists ::env(CLOCK_GATE_SLVT)] && $::env(CLOCK_GATE_SLVT) == 1} {
  source [file join [file dirname [info script]] gate_vt.tcl]
}
# The port rounds again, now that the chains have their final ends and the lanes and memories hang on the tree
# (clock_balance.tcl with ::clock_balance_ports_only, CLOCK_PORT_FINAL = 1). After the balance of run T14's tree
# stage the port registers lay within 20 ps of the mean on placement parasitics, and at the stage's end within -55.5
# to +69.2 ps, once the chains' ends had become port registers.
if {[info exists ::env(CLOCK_PORT_FINAL)] && $::env(CLOCK_PORT_FINAL) == 1} {
  set ::clock_balance_ports_only 1
  source [file join [file dirname [info script]] clock_balance.tcl]
  unset ::clock_balance_ports_only
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/cts_violations.txt
estimate_parasitics -placement

source [file join [file dirname [info script]] supply_nets.tcl]
set ::report_stage cts
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] place_report.tcl]
