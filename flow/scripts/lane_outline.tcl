# Lane outline from the scan-inserted cell area
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set utilization $::env(LANE_UTILIZATION)
set aspect $::env(LANE_ASPECT)

# Cell area after synthesis and after the swap to SDFH
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign [scan_split $block] swap keep
set scan_growth 0.0
foreach inst $swap {
  set master [$inst getMaster]
  set twin [scan_master $master]
  set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($cell_area + $scan_growth) / $utilization}]

# Core inset by ten sites and two rows, for the edge pins
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

# Width from (width - 2 margin_x) (aspect width - 2 margin_y) = core area, then snapped up to the site grid
set a $aspect
set b [expr {-2.0 * ($margin_y + $aspect * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($aspect * $width / $row_height - 1e-6) * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

set report [open $::env(REPORTS_DIR)/lane_outline.txt w]
puts $report [format "synthesized cell area   %10.1f um2" $cell_area]
puts $report [format "scan swap growth        %10.1f um2 (%d flops, %d synchronizer flops kept)" $scan_growth [llength $swap] [llength $keep]]
puts $report [format "core area at %.0f%%       %10.1f um2" [expr {100 * $utilization}] $core_area]
puts $report [format "die                     %.3f x %.3f um" $width $height]
puts $report "DIE_AREA  $::env(DIE_AREA)"
puts $report "CORE_AREA $::env(CORE_AREA)"
close $report
puts "Lane outline: die $width x $height um, core area [format %.1f $core_area] um2"
