# Band above the lanes: reassembly SRAMs over their lane pairs, the state register files east of the process
# monitor keep-out, and the keep-out itself

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of one master in name order, which is stream or path order
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set lanes [lmap name [instances_of lane] { $block findInst $name }]
set band_bottom [microns [[[lindex $lanes 0] getBBox] yMax]]
set band_middle [expr {($band_bottom + $die_height) / 2}]

# Process monitor keep-out, 20 x 20 um at 42% of the die width and mid-height of the band. Cells keep out of it
# and its 3 um halo, and signals cross it on M5 and above only.
set keepout_x [expr {0.42 * $die_width}]
set keepout [list [expr {$keepout_x - 10}] [expr {$band_middle - 10}] [expr {$keepout_x + 10}] [expr {$band_middle + 10}]]
set halo [list [expr {[lindex $keepout 0] - 3}] [expr {[lindex $keepout 1] - 3}] \
               [expr {[lindex $keepout 2] + 3}] [expr {[lindex $keepout 3] + 3}]]
create_blockage -region $halo
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    {*}[lmap value $keepout { expr {round($value * $dbu)} }]
}

# Rows stop at the halo, so that no tap, end cap or rail lands in the keep-out
set halo_west [expr {round([lindex $halo 0] * $dbu)}]
set halo_east [expr {round([lindex $halo 2] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round([lindex $halo 1] * $dbu) || [$box yMin] >= round([lindex $halo 3] * $dbu)} continue
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set pitch [$row getSpacing]
  set sites [$row getSiteCount]
  lassign [$row getOrigin] x y
  odb::dbRow_destroy $row
  set west_sites [expr {($halo_west - $x) / $pitch}]
  set east_start [expr {($halo_east - $x + $pitch - 1) / $pitch}]
  odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $pitch}] $y $orientation HORIZONTAL \
    [expr {$sites - $east_start}] $pitch
}

# State register files stacked just east of the halo, mirrored into each other with their pins east
set files [instances_of fakeregfile_64x64]
set file_height [microns [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set file_x [expr {ceil(([lindex $halo 2] + 2.0) / 0.054) * 0.054}]
place_macro -macro_name [lindex $files 0] -orientation MY -exact \
  -location [list $file_x [expr {floor(($band_middle - $file_height) / 0.27) * 0.27}]]
place_macro -macro_name [lindex $files 1] -orientation R180 -exact \
  -location [list $file_x [expr {round(($band_middle + 0.54) / 0.27) * 0.27}]]

# Reassembly SRAM k over the outer lane of pair k, 5.4 um in from that lane's outer edge, pins toward the die
# centre, with 30 rows below it
set srams [instances_of fakeram_256x128]
set sram_width [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
for {set stream 0} {$stream < 4} {incr stream} {
  if {$stream < 2} {
    set x [expr {[microns [[[lindex $lanes [expr {2 * $stream}]] getBBox] xMin]] + 5.4}]
    set orientation MY
  } else {
    set x [expr {[microns [[[lindex $lanes [expr {2 * $stream + 1}]] getBBox] xMax]] - 5.4 - $sram_width}]
    set orientation R0
  }
  place_macro -macro_name [lindex $srams $stream] -orientation $orientation -exact \
    -location [list [expr {round($x / 0.054) * 0.054}] [expr {$band_bottom + 30 * 0.27}]]
}

# Every macro's narrow signal pins on the routing tracks, before the power grid is built
source [file join [file dirname [info script]] macro_snap.tcl]

set report [open $::env(REPORTS_DIR)/tracker_macros.txt w]
puts $report [format "keep-out  %.2f %.2f %.2f %.2f, placement blockage %.2f %.2f %.2f %.2f" {*}$keepout {*}$halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-44s %-18s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $report
