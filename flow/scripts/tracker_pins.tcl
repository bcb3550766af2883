# Lane row and top pins: each lane's PHY and scan pins under it, cap_ north, trig_ east, cfg_ west
source [file join [file dirname [info script]] pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set lane_master [[ord::get_db] findMaster lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Lane row, u_lane0 at the west end, all R0
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
  utl::error FLW 912 "expected eight lane instances, found [llength $lanes]"
}
set channel $::env(LANE_ROW_CHANNEL)
for {set k 0} {$k < 8} {incr k} {
  set x [expr {$channel + $k * ($lane_width + $channel)}]
  place_macro -macro_name [lindex $lanes $k] -location [list $x $::env(LANE_ROW_BASE)] -orientation R0 -exact
}

# South edge: each PHY, clock, reset and scan pin straight under the lane pin it feeds
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst [lindex $lanes $k]]
  set origin [lindex [$inst getLocation] 0]
  foreach mterm [$lane_master getMTerms] {
    set box [$mterm getBBox]
    if {[$box yMin] != 0} continue
    set pin [$mterm getName]
    if {[regexp {^phy_data\[(\d+)\]$} $pin -> bit]} {
      set port "phy_data_$k\[$bit\]"
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction bit]} {
      set port "scan_$direction\[[expr {12 * $k + $bit}]\]"
    } else {
      set port "${pin}_$k"
    }
    set x [expr {double($origin + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
    place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# North edge: clock and test controls with the top's own scan chains at the centre, capture stream around them
set middle [expr {$die_width / 2}]
set centre [concat [bus_bits $block {scan_in\[9[6-9]\]}] [bus_bits $block {scan_in\[1[0-3][0-9]\]}] \
                   scan_clk scan_mode core_clk scan_en \
                   [bus_bits $block {scan_out\[9[6-9]\]}] [bus_bits $block {scan_out\[1[0-3][0-9]\]}]]
# The capture stream's handshake pins stand next to the centre group, where the capture registers sit: cap_tready
# selects the load of all 256 data registers, and from the east end of the row (as placed before) it crossed up to
# 300 um to reach them, the worst setup path of the top's placement (-66.1 ps at SS). Data and keep bits run
# outwards from the centre, the low half west and the high half east.
set data [bus_bits $block {cap_tdata\[*}]
set keep [bus_bits $block {cap_tkeep\[*}]
set west [concat [lrange $data 0 127] [lrange $keep 0 15] cap_tlast cap_tvalid]
set east [concat cap_tready [lrange $keep 16 31] [lrange $data 128 255]]
place_row $west 5.0 [expr {$middle - 25.0}] $die_height
place_row $centre [expr {$middle - 25.0}] [expr {$middle + 25.0}] $die_height
place_row $east [expr {$middle + 25.0}] [expr {$die_width - 5.0}] $die_height

# East and west edges, along the band
set band_bottom [expr {$::env(LANE_ROW_BASE) + $lane_height + 5.0}]
set band_top [expr {$die_height - 5.0}]
set trigger [concat [bus_bits $block {trig_data\[*}] trig_valid trig_ready]
place_column $trigger $band_bottom $band_top $die_width
set configuration [concat core_rst_n [bus_bits $block {cfg_req_data\[*}] cfg_req_valid cfg_req_ready \
                          [bus_bits $block {cfg_rsp_data\[*}] cfg_rsp_valid cfg_rsp_ready]
place_column $configuration $band_bottom $band_top 0

check_pins_placed $block
