# Scan flop swap: every DFFHQN becomes its SDFH twin, synchronizer flops excepted
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
lassign [scan_split $block] swap keep

# Each flop is rebuilt under its own name, because swapMaster refuses a master with more pins. Until the chains
# are stitched, SE takes scan_en and SI the flop's own QN, so the enable's fan-out and the QN load are already in
# the placed timing.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $swap {
  set name [$inst getName]
  set master [scan_master [$inst getMaster]]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
}

# Destroying a flop also drops its pins from every exception that named them, and such an exception then covers
# its whole clock. The exceptions are removed and the SDC is read again, so they bind to the new flops.
sta::unset_path_exceptions -from [all_clocks]
sta::unset_path_exceptions -from [all_inputs]
# The flow's own constraints: the functional file with the scan enable free
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# Report of what stays out of the chains
set report [open $::env(REPORTS_DIR)/scan_excluded.txt w]
puts $report "# Flops left out of the scan chains: [llength $keep] synchronizer flops"
foreach inst [lsort -dictionary [lmap inst $keep { $inst getName }]] {
  puts $report $inst
}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFHQN* $master]} {
    lappend others "[$inst getName] $master"
  }
}
if {[llength $others]} {
  puts $report "# Flops with no scan twin"
  puts $report [join $others "\n"]
}
close $report

puts "Scan swap: [llength $swap] flops to SDFH, [llength $keep] synchronizer flops kept, [llength $others] flops without a twin"
if {[llength $others]} {
  utl::error FLW 903 "[llength $others] flops have no scan twin, see scan_excluded.txt"
}
