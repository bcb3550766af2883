# After the tree: each memory taken off by macro_clock_detach.tcl is hung back on a buffer of its own, whose input
# is the tap of the built tree that gives the memory's clock pins their scheduled offset at SS. The offset is the
# pin's arrival less the mean arrival at the top's flip-flops; MACRO_CLOCK_OFFSET_PS is the intent (the plan:
# 80 ps early, to cover the memories' input hold and give their read paths time).
#
# Taps are the outputs of the tree's buffers that no clock gate lies ahead of. A tap is chosen by its arrival plus
# the own buffer's delay, with a weight of 0.5 ps a micron on the distance to the memory's pin edge. The buffer
# stands beside the tap's driver and drives the wire to the memory, so that the tap's own net stays as the tree
# built it. Its delay with that wire is measured at each tap tried, and the choice is made again with that delay
# until the offset is within MACRO_CLOCK_TOLERANCE_PS of the intent.
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock $::env(MACRO_CLOCK_NAME)
set intent $::env(MACRO_CLOCK_OFFSET_PS)
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 924 "no master $::env(MACRO_CLOCK_BUFFER)"
}

set_propagated_clock [all_clocks]
# Clock wires at M5's resistance, as in the tree builder
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set mean [mean_register_arrival_ps $clock slow]
set target [expr {$mean + $intent}]

# Clock nets behind a gate are no taps
proc behind_gate {net} {
  global macro_gate_cache
  set key [$net getName]
  if {[info exists macro_gate_cache($key)]} {
    return $macro_gate_cache($key)
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set gated [behind_gate [[$inst findITerm A] getNet]]
    }
  }
  set macro_gate_cache($key) $gated
  return $gated
}

# Candidate taps: {net x y arrival}
array unset macro_gate_cache
clock_arrival_search
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[behind_gate $net]} continue
    set arrival [clock_arrival_ps [sta::find_pin [$inst getName]/Y] $clock slow max]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list $net $x $y $arrival]
  }
}
if {![llength $taps]} {
  utl::error FLW 925 "no tap on the $clock tree"
}

# Pins of each memory
set memories [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name pin net
  dict lappend memories $name $pin
}

set report [open $::env(REPORTS_DIR)/macro_clocks.txt w]
puts $report "# Memory clock taps at SS: mean flip-flop arrival [format %.1f $mean] ps, intent $intent ps"
puts $report [format "%-44s %-40s %9s %9s %9s" memory tap tap_ps pin_ps offset_ps]
dict for {name pins} $memories {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_iterm [$inst findITerm [lindex $pins 0]]
  set pin_box [$pin_iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # The buffer stands just outside the memory's edge that holds its pins
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set bx [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set bx [expr {[$box xMax] + 1 * $dbu}]
  }
  regsub -all {[^A-Za-z0-9_]} $name _ plain
  set net [odb::dbNet_create $block ${plain}_clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master ${plain}_clock_buffer]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
    # The constraints' ideal latency for the pins before the tree would keep them ideal
    unset_clock_latency [sta::find_pin $name/$pin]
  }
  $buffer setPlacementStatus PLACED
  # The buffer's delay with its input wire depends on the tap, so the choice is repeated with the delay measured
  # at the last tap until the offset is within MACRO_CLOCK_TOLERANCE_PS of the intent, at most four times.
  # A first guess of the own buffer's delay with its output wire
  set buffer_delay 50.0
  set last_tap ""
  set kept {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set best {}
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap tap_net x y arrival
      set distance [expr {(abs($x - $bx) + abs($y - $py)) / double($dbu)}]
      set cost [expr {abs($arrival + $buffer_delay - $target) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    lassign $best tap_net x y tap_arrival
    if {$tap_net eq $last_tap} break
    set last_tap $tap_net
    # The buffer stands beside the tap's driver and drives the wire to the memory
    $buffer setLocation $x $y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap_net
    estimate_parasitics -placement
    clock_arrival_search
    set achieved [required_clock_arrival_ps [sta::find_pin $name/[lindex $pins 0]] $clock slow max]
    set buffer_delay [expr {$achieved - $tap_arrival}]
    puts [format "Macro clocks: %s attempt %d on %s, tap %.1f ps, pin %.1f ps, offset %.1f ps" $name $attempt \
      [$tap_net getName] $tap_arrival $achieved [expr {$achieved - $mean}]]
    if {$kept eq "" || abs($achieved - $target) < abs([lindex $kept 3] - $target)} {
      set kept [list $tap_net $x $y $achieved $tap_arrival]
    }
    if {abs($achieved - $target) <= $::env(MACRO_CLOCK_TOLERANCE_PS)} break
  }
  # The tap that came nearest the intent is kept
  lassign $kept tap_net x y achieved tap_arrival
  if {[[$buffer findITerm A] getNet] ne $tap_net} {
    $buffer setLocation $x $y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    clock_arrival_search
    set achieved [required_clock_arrival_ps [sta::find_pin $name/[lindex $pins 0]] $clock slow max]
  }
  puts $report [format "%-44s %-40s %9.1f %9.1f %9.1f" $name [$tap_net getName] $tap_arrival $achieved \
    [expr {$achieved - $mean}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/macro_clocks.txt]
