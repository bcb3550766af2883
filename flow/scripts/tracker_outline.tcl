# Top outline: one row of eight lanes along the south edge, channels between them and at both ends, and the
# SRAM band above the row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

set lane [[ord::get_db] findMaster lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# Channels on whole sites, the lane row 20 rows above the south edge
set channel [expr {ceil($::env(LANE_CHANNEL) / $site_width - 1e-6) * $site_width}]
set lane_base [expr {20 * $row_height}]

# The band holds the 84 um SRAMs on whole rows with 30 rows (8.1 um) below and above them
set band [expr {ceil($sram_height / $row_height - 1e-6) * $row_height + 60 * $row_height}]

set width [expr {8 * $lane_width + 9 * $channel}]
set height [expr {ceil(($lane_base + $lane_height + $band) / $row_height - 1e-6) * $row_height}]

set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# The pin script places the lanes from the same figures
set ::env(LANE_ROW_CHANNEL) $channel
set ::env(LANE_ROW_BASE) $lane_base

set report [open $::env(REPORTS_DIR)/tracker_outline.txt w]
puts $report [format "lane                    %.3f x %.3f um" $lane_width $lane_height]
puts $report [format "lane row                8 lanes at y %.2f um, %.3f um channels between them and at both ends" $lane_base $channel]
puts $report [format "band                    %.2f um" $band]
puts $report [format "die                     %.3f x %.3f um" $width $height]
puts $report "DIE_AREA  $::env(DIE_AREA)"
puts $report "CORE_AREA $::env(CORE_AREA)"
close $report
puts "Top outline: die $width x $height um"
