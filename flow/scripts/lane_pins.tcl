# Lane pins: PHY side south, core side north, clocks and test controls at the north centre
source [file join [file dirname [info script]] pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# South edge, west to east: scan inputs, PHY word with its clock and reset in the middle, scan outputs
set phy [bus_bits $block {phy_data\[*}]
set south [concat [bus_bits $block {scan_in\[*}] \
                  [lrange $phy 0 32] lane_rclk lane_rst_n [lrange $phy 33 end] \
                  [bus_bits $block {scan_out\[*}]]
place_row $south 1.0 [expr {$die_width - 1.0}] 0

# North edge: lane bus and status west and east of the clock and test pins
set centre {scan_clk scan_mode core_clk core_rst_n scan_en}
set north [concat [bus_bits $block {blk_data\[*}] [bus_bits $block {blk_time\[*}] \
                  blk_valid blk_control blk_ordered_set blk_locked desk_pop \
                  [bus_bits $block {ctl_lock_count\[*}] [bus_bits $block {ctl_bad_limit\[*}] ctl_restart \
                  sts_overflow [bus_bits $block {sts_lock_losses\[*}] sts_clock_present]
set half [expr {[llength $north] / 2}]
set middle [expr {$die_width / 2}]
place_row [lrange $north 0 [expr {$half - 1}]] 1.0 [expr {$middle - 1.0}] $die_height
place_row $centre [expr {$middle - 1.0}] [expr {$middle + 1.0}] $die_height
place_row [lrange $north $half end] [expr {$middle + 1.0}] [expr {$die_width - 1.0}] $die_height

check_pins_placed $block
