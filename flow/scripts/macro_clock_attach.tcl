# After the tree: each lane and each memory taken off by macro_clock_detach.tcl is hung back on buffers of its own,
# whose input is the tap of the built tree that gives its clock pin the scheduled arrival at SS. Offsets count from
# the mean arrival at the top's own flip-flops (mean_register_arrival_ps: the latest rising arrival at each, at SS).
#
# Lanes: the lane's own registers should arrive at that mean, so the lane's core_clk pin is placed at the mean less
# the lane's insertion delay. The insertion is read from the core_clk pin of the lane's slow view (LANE_CLOCK_VIEW),
# which declares it as a min_clock_tree_path and a max_clock_tree_path figure. The timer gives a lane's registers
# the arrival at the lane pin plus the max figure on the late side and plus the min figure on the early side; since
# the mean is taken on the late side, the max figure of the rising edge is the one that puts the lane's registers
# at the mean in the same terms (221.8 ps in the view of run L4's lane, whose min figure is 182.9 ps). The falling
# edge figures play no part: the lane's registers take the rising edge. Left to the tree builder, the lane pins
# hung four buffer levels deep in the macro tree and the whole register tree was delayed to the latest of them plus
# the view's figure (run T5: lane pins 299 to 365 ps, 85 delay buffers, the top's registers at 642 ps mean on a rerun
# of its tree step).
#
# The lanes' pins sit in a row along the south edge, up to 260 um from the taps that are early enough for them, so
# a lane hangs on a chain of LANE_CLOCK_BUFFER with one buffer for every LANE_CLOCK_STAGE_UM of path from the tap.
# With one buffer at the tap, the wire to the far lanes alone took more than the whole budget.
#
# Memories: MACRO_CLOCK_OFFSET_PS is the intent (the plan: 80 ps early, to cover the memories' input hold and give
# their read paths time). Each hangs on a MACRO_CLOCK_BUFFER that stands just outside the memory's pin edge (and,
# far from its tap, on a second one beside the tap, below), so
# that the wire from the tap carries only the buffer's input (1.2 fF) and the buffer drives the clock pins (25 fF
# each, two on a register file) over a few microns. With the buffer beside the tap, that load at the far end of the
# wire cost about 1 ps a micron at SS, so the delay measured at one tap did not hold at the next one tried. On the
# tree stage of commit 8b61ece the register files' buffers took 59 ps to the pins from a tap 6 um away and 100 ps
# from one 45 um away, and both files were left 28 ps ahead of the target. That wire's delay also does not shrink at
# FF as the tree's cells do, and its slew at an SRAM 144 um from its tap was 309 ps. The lanes are hung first, and
# the mean is measured again before the memories, since the lanes' buffers load their taps.
#
# Taps are the outputs of the tree's buffers that no clock gate lies ahead of, and the root cell's output; the
# buffers made here and by clock_balance.tcl are no taps. Where MACRO_CLOCK_TAP_DRIVERS is set, a tap's driver must
# match one of its patterns (the root cell always counts). A chain's first buffer loads its tap, and with it every
# register below the tap. On the tree stage of commit cbdf4f9 (run T15's placement) a lane's first buffer moved up
# to 2,384 to 6,302 registers by at most 2.2 to 2.4 ps where the tap's driver was a BUFx12, and by 4.8 to 5.6 ps
# where it was one of the BUFx3 and BUFx4f that split long clock wires.
#
# A memory whose pins lie more than MACRO_CLOCK_ISOLATE_UM from its tap hangs on two buffers: one beside the tap's
# driver, which is all that the tap sees of it, and one at the memory's pins. With the single buffer at the memory,
# the wire from the tap loaded the tap's whole subtree: on the same tree stage, stream 0's SRAM, 114.5 um from its
# tap, delayed 892 registers by up to 24.8 ps, and these were the latest registers of the tree (the latest 615.1 ps
# at SS, 590.3 ps without that wire). Stream 3's SRAM, 71.5 um from its tap, delayed 144 registers by up to 12.3 ps.
#
# A tap is chosen by its arrival plus the chain's delay, taken as a delay per buffer, and for the memories a weight
# of 0.2 ps a micron on the distance to the clock pin, which keeps the wire added to the tap's net short. With the
# buffer at the memory a far tap costs little delay, and at 0.5 ps a micron the search left an SRAM 15 ps early on a
# tap 25 um away when one 41 um away fitted. A lane's first buffer stands beside the tap's driver, so that the tap's
# own net stays as the tree built it. The delay per buffer is measured at each tap tried, and the choice is made
# again with it until the arrival is within MACRO_CLOCK_TOLERANCE_PS of the target, at most four times. The tap
# that came nearest is kept.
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

# The max_clock_tree_path figure of the rising edge at PIN in the Liberty view FILE, in ps
proc view_insertion_ps {file pin} {
  if {![file readable $file]} {
    utl::error FLW 927 "cannot read the view $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 928 "$file does not count time in ps"
  }
  # The pin's group runs from its header to the next pin's header
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text header]} {
    utl::error FLW 929 "$file has no pin $pin"
  }
  set group [string range $text [lindex $header 1] end]
  if {[regexp -indices {\n\s*pin\s*\(} $group next]} {
    set group [string range $group 0 [lindex $next 0]]
  }
  set figure {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.]+)"}
  if {![regexp $figure $group -> insertion]} {
    utl::error FLW 933 "$file gives no max_clock_tree_path rise figure for $pin"
  }
  return $insertion
}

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

# Candidate taps: {net x y arrival}, from the arrivals as they stand. The root cell's output (the cell on the clock
# port's net, tracker_pre_cts.tcl) counts as a tap too: on the placed database of run T7 it came 35 ps ahead of the
# first buffer after it, which the lanes farthest from the root need.
proc clock_taps {block clock} {
  global macro_gate_cache
  array unset macro_gate_cache
  clock_arrival_search
  set roots {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    lappend roots [[$iterm getInst] getName]
  }
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] && [$inst getName] ni $roots} continue
      if {[string match *_clock_buffer [$inst getName]] || [string match *_balance_* [$inst getName]]} continue
      if {[info exists ::env(MACRO_CLOCK_TAP_DRIVERS)] && [$inst getName] ni $roots} {
        set strong 0
        foreach pattern $::env(MACRO_CLOCK_TAP_DRIVERS) {
          if {[string match $pattern [[$inst getMaster] getName]]} {
            set strong 1
          }
        }
        if {!$strong} continue
      }
      if {[behind_gate $net]} continue
      set output [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [clock_arrival_ps $output $clock slow max]
      if {$arrival eq ""} continue
      lassign [$inst getLocation] x y
      lappend taps [list $net $x $y $arrival]
    }
  }
  if {![llength $taps]} {
    utl::error FLW 925 "no tap on the $clock tree"
  }
  return $taps
}

# Builds a chain of COUNT buffers from TAP_NET at (TX, TY) to the PINS of instance NAME at (PX, PY), at even steps
# along the path that runs down to the pins' row and then along it, so that each buffer drives an even share of the
# wire. With AT_PINS 0 the first buffer stands beside the tap's driver, with 1 the last one stands at the pins, and
# with 2 both (a chain of one then stands at the pins). Returns the chain's buffers.
proc build_chain {block name pins tap_net tx ty px py count master at_pins} {
  set inst [$block findInst $name]
  regsub -all {[^A-Za-z0-9_]} $name _ plain
  set down [expr {abs($ty - $py)}]
  set length [expr {$down + abs($tx - $px)}]
  set input $tap_net
  set buffers {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    # Chains of one keep the names that the routed ECO looks for
    set label [expr {$count == 1 ? $plain : "${plain}_$stage"}]
    set net [odb::dbNet_create $block ${label}_clock]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${label}_clock_buffer]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    if {$at_pins == 2} {
      set step [expr {$count == 1 ? $length : ($stage - 1) * $length / double($count - 1)}]
    } else {
      set step [expr {($stage - 1 + $at_pins) * $length / double($count)}]
    }
    if {$step <= $down} {
      set x $tx
      set y [expr {$ty + ($py > $ty ? $step : -$step)}]
    } else {
      set x [expr {$tx + ($px > $tx ? 1 : -1) * ($step - $down)}]
      set y $py
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set input $net
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $input
    # The constraints' ideal latency for the pins before the tree would keep them ideal
    unset_clock_latency [sta::find_pin $name/$pin]
  }
  return $buffers
}

# Takes a chain made by build_chain off the design again
proc remove_chain {block name pins buffers} {
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Hangs the PINS of instance NAME on a chain of buffers of MASTER at the tap of TAPS that brings the first pin
# nearest TARGET (ps at SS). (PX, PY) is where the distance to the pins is measured from. With STAGE_UM 0 the chain
# is one buffer; otherwise it has a buffer for every STAGE_UM of path from the tap to the pins, or part of it. A tap
# more than ISOLATE_UM from the pins gets two buffers at least (ISOLATE_UM empty: no such rule). A tap is chosen by
# its arrival plus the chain's delay, taken as a delay per buffer, with a weight of WEIGHT ps a micron on the
# distance; the delay per buffer is measured at each tap tried. AT_PINS places the chain as build_chain does.
# Returns {tap_net tap_ps pin_ps buffers}.
proc hang_on_tap {block name pins target px py taps master stage_um weight at_pins {isolate_um ""}} {
  set clock $::env(MACRO_CLOCK_NAME)
  set dbu [$block getDbUnitsPerMicron]
  set sta_pin [sta::find_pin $name/[lindex $pins 0]]
  # A first guess of a buffer's delay with its output wire
  set stage_delay 50.0
  set tried {}
  set kept {}
  set buffers {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set best {}
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap tap_net x y arrival
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      set count [expr {$stage_um > 0 ? max(1, int(ceil($distance / $stage_um))) : 1}]
      if {$isolate_um ne "" && $distance > $isolate_um} {
        set count [expr {max($count, 2)}]
      }
      set cost [expr {abs($arrival + $count * $stage_delay - $target) + $weight * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list {*}$tap $count]
      }
    }
    lassign $best tap_net x y tap_arrival count
    if {[list $tap_net $count] in $tried} break
    lappend tried [list $tap_net $count]
    remove_chain $block $name $pins $buffers
    set buffers [build_chain $block $name $pins $tap_net $x $y $px $py $count $master $at_pins]
    estimate_parasitics -placement
    clock_arrival_search
    set achieved [required_clock_arrival_ps $sta_pin $clock slow max]
    set stage_delay [expr {($achieved - $tap_arrival) / $count}]
    puts [format "Clock taps: %s attempt %d on %s, tap %.1f ps, %d buffers, pin %.1f ps, %.1f ps from the target" \
      $name $attempt [$tap_net getName] $tap_arrival $count $achieved [expr {$achieved - $target}]]
    if {$kept eq "" || abs($achieved - $target) < abs([lindex $kept 5] - $target)} {
      set kept [list $tap_net $x $y $count $tap_arrival $achieved]
    }
    if {abs($achieved - $target) <= $::env(MACRO_CLOCK_TOLERANCE_PS)} break
  }
  # The tap that came nearest the target is kept
  lassign $kept tap_net x y count tap_arrival achieved
  if {[[[lindex $buffers 0] findITerm A] getNet] ne $tap_net || [llength $buffers] != $count} {
    remove_chain $block $name $pins $buffers
    set buffers [build_chain $block $name $pins $tap_net $x $y $px $py $count $master $at_pins]
    estimate_parasitics -placement
    clock_arrival_search
    set achieved [required_clock_arrival_ps $sta_pin $clock slow max]
  }
  return [list $tap_net $tap_arrival $achieved $buffers]
}

# Lanes: the pin at the mean less the lane's insertion. The chains' first buffers load the taps they hang on, most
# of them early nets of the tree, and so move the mean and the other lanes' pins (7 ps on the placed database of
# run T7). After the first pass the mean is measured again, and each lane whose pin then misses the new target by
# more than MACRO_CLOCK_TOLERANCE_PS is hung again, once.
set lanes {}
if {[info exists ::lane_clock_pins] && [llength $::lane_clock_pins]} {
  set insertion [view_insertion_ps $::env(LANE_CLOCK_VIEW) $::env(LANE_CLOCK_PIN)]
  set lane_master [[ord::get_db] findMaster $::env(LANE_CLOCK_BUFFER)]
  if {$lane_master eq "NULL"} {
    utl::error FLW 934 "no master $::env(LANE_CLOCK_BUFFER)"
  }
  foreach entry $::lane_clock_pins {
    lassign $entry name pin net
    dict set lanes $name [list $pin {} {} {} {}]
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    set mean [mean_register_arrival_ps $clock slow]
    set target [expr {$mean - $insertion}]
    puts [format "Lane clocks: pass %d, insertion %.1f ps from %s, mean flip-flop arrival %.1f ps, pin target %.1f ps" \
      $pass $insertion [file tail $::env(LANE_CLOCK_VIEW)] $mean $target]
    set taps {}
    dict for {name entry} $lanes {
      lassign $entry pin tap_net tap_arrival pin_arrival buffers
      if {$pass > 1} {
        set pin_arrival [required_clock_arrival_ps [sta::find_pin $name/$pin] $clock slow max]
        if {abs($pin_arrival - $target) <= $::env(MACRO_CLOCK_TOLERANCE_PS)} continue
        remove_chain $block $name [list $pin] $buffers
      }
      # Taps as they stand once the lanes hung so far load them
      if {![llength $taps] || $pass > 1} {
        set taps [clock_taps $block $clock]
      }
      set box [[[$block findInst $name] findITerm $pin] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set lanes $name [list $pin {*}[hang_on_tap $block $name [list $pin] $target $px $py $taps $lane_master \
        $::env(LANE_CLOCK_STAGE_UM) 0.0 0]]
    }
  }
}

# Memories: the pins at the mean plus the intent
set mean [mean_register_arrival_ps $clock slow]
set target [expr {$mean + $intent}]
set taps [clock_taps $block $clock]
set isolate [expr {[info exists ::env(MACRO_CLOCK_ISOLATE_UM)] ? $::env(MACRO_CLOCK_ISOLATE_UM) : ""}]
set memories [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name pin net
  dict lappend memories $name $pin
}
dict for {name pins} $memories {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # Distances count from just outside the memory's edge that holds its pins
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set bx [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set bx [expr {[$box xMax] + 1 * $dbu}]
  }
  dict set memories $name [list $pins {*}[hang_on_tap $block $name $pins $target $bx $py $taps $buffer_master \
    0 0.2 [expr {$isolate eq "" ? 1 : 2}] $isolate]]
}

# The report, against the mean once every buffer is in
set mean [mean_register_arrival_ps $clock slow]
set report [open $::env(REPORTS_DIR)/macro_clocks.txt w]
if {[llength $lanes]} {
  puts $report [format "# Lane clock taps at SS: mean flip-flop arrival %.1f ps, lane insertion %.1f ps" \
    $mean $insertion]
  puts $report "# registers_ps: the lane pin's arrival plus the insertion; offset_ps: registers_ps less the mean"
  puts $report [format "%-12s %-32s %9s %8s %9s %12s %9s" lane tap tap_ps buffers pin_ps registers_ps offset_ps]
  dict for {name entry} $lanes {
    lassign $entry pin tap_net tap_arrival pin_arrival buffers
    set pin_arrival [required_clock_arrival_ps [sta::find_pin $name/$::env(LANE_CLOCK_PIN)] $clock slow max]
    set registers [expr {$pin_arrival + $insertion}]
    puts $report [format "%-12s %-32s %9.1f %8d %9.1f %12.1f %9.1f" $name [$tap_net getName] $tap_arrival \
      [llength $buffers] $pin_arrival $registers [expr {$registers - $mean}]]
  }
}
puts $report "# Memory clock taps at SS: mean flip-flop arrival [format %.1f $mean] ps, intent $intent ps"
puts $report [format "%-44s %-40s %9s %9s %9s" memory tap tap_ps pin_ps offset_ps]
dict for {name entry} $memories {
  lassign $entry pins tap_net tap_arrival
  set pin_arrival [required_clock_arrival_ps [sta::find_pin $name/[lindex $pins 0]] $clock slow max]
  puts $report [format "%-44s %-40s %9.1f %9.1f %9.1f" $name [$tap_net getName] $tap_arrival $pin_arrival \
    [expr {$pin_arrival - $mean}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/macro_clocks.txt]

# The lanes' scan_clk pins on chains of their own, timed in shift mode within that step
if {[info exists ::env(LANE_SCAN_CLOCK_VIEW)]} {
  source [file join [file dirname [info script]] lane_scan_clock.tcl]
}
