# Timing and placement figures of a stage: SS setup with OCV and uncertainty, FF hold, the worst paths by endpoint.
# ::report_stage names the stage (place, cts, grt, final); the files are STAGE_summary.txt, STAGE_worst_setup.txt and
# STAGE_worst_hold.txt in the reports folder.
if {![info exists ::report_stage]} {
  set ::report_stage place
}
set clock_state [expr {$::report_stage eq "place" ? "ideal clocks, before repair" : "propagated clocks"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/$::report_stage\_summary.txt w]

# Worst and total negative slack of one scene, from its violating endpoints
proc scene_slack {scene delay} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst $total $count]
}

lassign [scene_slack slow max] wns tns violations
lassign [scene_slack fast min] hold_wns hold_tns hold_violations
puts $summary [format "setup at SS    WNS %8.1f ps  TNS %10.1f ps  %d violating endpoints" $wns $tns $violations]
puts $summary [format "hold at FF     WNS %8.1f ps  TNS %10.1f ps  %d violating endpoints (%s)" $hold_wns $hold_tns $hold_violations $clock_state]
lassign [scene_slack slow min] ss_hold_wns ss_hold_tns ss_hold_violations
puts $summary [format "hold at SS     WNS %8.1f ps  TNS %10.1f ps  %d violating endpoints (%s)" $ss_hold_wns $ss_hold_tns $ss_hold_violations $clock_state]

# Cells by kind and threshold voltage, taps and fill aside
set cells 0
set area 0.0
array set kinds {flops 0 scan_flops 0 clock_gates 0 buffers 0 macros 0}
array set voltages {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr kinds(macros)
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> voltage]} {
    incr voltages($voltage)
  }
  switch -glob $name {
    SDF* { incr kinds(scan_flops) }
    DFF* { incr kinds(flops) }
    ICG* { incr kinds(clock_gates) }
    BUF* - HB* { incr kinds(buffers) }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set standard [expr {$voltages(L) + $voltages(R) + $voltages(SL)}]
puts $summary [format "cells          %d (%d scan flops, %d plain flops, %d clock gates, %d buffers, %d macros)" \
  $cells $kinds(scan_flops) $kinds(flops) $kinds(clock_gates) $kinds(buffers) $kinds(macros)]
puts $summary [format "threshold      LVT %d  RVT %d  SLVT %d (SLVT %.1f%% of standard cells)" \
  $voltages(L) $voltages(R) $voltages(SL) [expr {100.0 * $voltages(SL) / max(1, $standard)}]]
puts $summary [format "area           %.1f um2 of cells and macros in %.1f um2 of core (%.1f%%)" \
  $area $core_area [expr {100.0 * $area / $core_area}]]

# Worst paths by endpoint: what the RTL must shorten
# Levels count every cell between the launch register and the endpoint, buffers and inverters apart.
puts $summary "\nWorst setup paths at SS, one per endpoint"
puts $summary [format "%8s %6s %6s  %-60s %s" slack levels bufinv startpoint endpoint]
foreach end [find_timing_paths -scenes slow -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
  set levels 0
  set buffers 0
  set launch [get_property [get_property $end startpoint] full_name]
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr buffers
    } else {
      incr levels
    }
  }
  puts $summary [format "%8.1f %6d %6d  %-60s %s" [get_property $end slack] $levels $buffers $launch \
    [get_property [get_property $end endpoint] full_name]]
}
close $summary

# Full reports of the worst paths
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/$::report_stage\_worst_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/$::report_stage\_worst_hold.txt

puts [exec cat $::env(REPORTS_DIR)/$::report_stage\_summary.txt]
