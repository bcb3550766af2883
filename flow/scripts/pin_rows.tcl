# Pin rows along the die edges

# Port names of a bus, in bit order
proc bus_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins spread evenly over a stretch of the south or north edge, on M5 tracks
proc place_row {names x_start x_end y} {
  set count [llength $names]
  set step [expr {($x_end - $x_start) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$x_start + ($i + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name [lindex $names $i] -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# Pins spread evenly over a stretch of the west or east edge, on M4 tracks
proc place_column {names y_start y_end x} {
  set count [llength $names]
  set step [expr {($y_end - $y_start) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$y_start + ($i + 0.5) * $step}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name [lindex $names $i] -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
  }
}

# Stops the stage if a signal port was left without a pin
proc check_pins_placed {block} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
      utl::error FLW 902 "port [$bterm getName] has no place on the outline"
    }
  }
}
