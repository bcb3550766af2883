# Macros on the routing tracks
# place_macro -exact keeps a macro where it is asked, off the tracks if need be: the lanes at a pitch of 55.242 um
# and the mirrored register file then had pins between the M5 and M4 tracks, which the router could not reach
# (DRT-0073 on every lane but lane 2). A macro whose signal pins on M5 or M4 hold no track on which a wire of the
# layer's width stays inside the pin is moved, by less than a track pitch, so that the pins' centres sit on the
# tracks.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# {origin step} of a layer's track grid across its direction
proc track_pattern {block tech layer_name} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step [$layer getDirection]]
}

# Shift that puts the first signal pin of the macro on the layer into a track, or 0 with no such pin
proc track_shift {inst layer_name pattern} {
  lassign $pattern origin step direction
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
        set ibox [$iterm getBBox]
        if {$direction eq "VERTICAL"} {
          lassign [list [$ibox xMin] [$ibox xMax]] low high
        } else {
          lassign [list [$ibox yMin] [$ibox yMax]] low high
        }
        # A track on which a wire of the layer's width stays inside the pin's shape needs no move
        set half [expr {[[$box getTechLayer] getWidth] / 2}]
        set track [expr {$origin + (($high - $half - $origin) / $step) * $step}]
        if {$track >= $low + $half} {
          return 0
        }
        set centre [expr {($low + $high) / 2}]
        set offset [expr {($centre - $origin) % $step}]
        return [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]
      }
    }
  }
  return 0
}

set vertical [track_pattern $block $tech M5]
set horizontal [track_pattern $block $tech M4]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set dx [track_shift $inst M5 $vertical]
  set dy [track_shift $inst M4 $horizontal]
  if {$dx == 0 && $dy == 0} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
  puts [format "Macro snap: %s moved by %.3f, %.3f um" [$inst getName] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
}
