# Routed ECO: the lanes' core_clk pins brought together by threshold swaps on each lane's own clock buffers
#
# The tree stage hangs each lane's core_clk pin on a chain of buffers of its own (macro_clock_attach.tcl), at the tap
# that brings the pin, on placement parasitics, within MACRO_CLOCK_TOLERANCE_PS of the top's mean flip-flop arrival
# less the lane's insertion. On the routed wires the pins spread further. In run T22, flat timing of the routed
# levels at SS put the lanes' flip-flops at a mean late arrival of 539.2, 539.7, 531.1, 538.6, 536.4, 516.4, 531.8
# and 513.1 ps (lanes 0 to 7), where the tree stage had them within -13.2 to +11.6 ps of its mean. Each lane's own
# flip-flops spread over 25.8 ps, and with the early derate the earliest of lane 7 came 68.7 ps ahead of its late
# arrival, so core_clk's skew with OCV and common-path pessimism removed was 113.3 ps, from a late flip-flop of lane 1
# to an early one of lane 7, against the 100 ps target. By those figures the lanes keep that skew under 100 ps when
# their means lie within about 13 ps of one another.
#
# Here each lane (LANE_CLOCK_MASTER) whose LANE_CLOCK_PIN arrives more than ECO_LANE_CLOCK_TOLERANCE_PS from the
# lanes' mean pin arrival at SS, on the extracted wires, takes the next flavour on its chain's buffers (slower where
# it is early, faster where it is late), the buffer at the pin first, one at a time, until it lies within the
# tolerance. A swap that does not bring the pin nearer the lanes' mean is undone, and the next buffer is tried. The
# mean is taken once, before any swap, so that the lanes gather where they stood as a group, since the lanes' mean in
# T22's flat timing (530.8 ps) lay in the middle of the range that the top's own flip-flops allow. The lanes'
# insertion is the same figure for every lane, so the pins' spread is the spread of the lanes' flip-flops. The
# chain's buffers drive only the chain and the lane pin, and a swap keeps the footprint and the pins, so no other
# clock path and no wire changes; the tap sees the buffer's input capacitance of the other flavour. The setup and
# hold swaps of routed_eco.tcl that follow time the lanes' interface paths at the new arrivals.
#
# Sourced by macro_clock_vt.tcl ahead of the memories' swaps, in its session (loaded database, extracted parasitics,
# clock_arrival.tcl), where ECO_LANE_CLOCK_TOLERANCE_PS is set. The figures go to reports/routed_eco_lanes.txt.
if {![info exists ::env(ECO_LANE_CLOCK_TOLERANCE_PS)]} {
  puts "Lane clock swap: off (ECO_LANE_CLOCK_TOLERANCE_PS is not set)"
  return
}
set lvt_block [ord::get_db_block]
set lvt_tolerance $::env(ECO_LANE_CLOCK_TOLERANCE_PS)
set lvt_slower {SL L L R}
set lvt_faster {R L L SL}
set lvt_report [open $::env(REPORTS_DIR)/routed_eco_lanes.txt w]
puts $lvt_report "# Lane $::env(LANE_CLOCK_PIN) pin arrivals at SS before and after the swaps of flow/scripts/lane_clock_vt.tcl"

# The buffers of the chain of *_clock_buffer cells that drives PIN of INST, from the pin up
proc lvt_chain {inst pin} {
  set buffers {}
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *_clock_buffer [$driver getName]]} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $buffers]} {
    utl::error FLW 961 "lane [$inst getName] has no $pin pin on a chain of its own"
  }
  return $buffers
}

# The latest rising arrival of the lane clock at PIN at SS, in ps
proc lvt_arrival {pin} {
  clock_arrival_search
  return [required_clock_arrival_ps [sta::find_pin $pin] $::env(MACRO_CLOCK_NAME) slow max]
}

set lvt_lanes [dict create]
foreach inst [$lvt_block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_CLOCK_MASTER)} continue
  set pin [$inst getName]/$::env(LANE_CLOCK_PIN)
  dict set lvt_lanes [$inst getName] [list $inst $pin [lvt_chain $inst $::env(LANE_CLOCK_PIN)] [lvt_arrival $pin]]
}
if {![dict size $lvt_lanes]} {
  utl::error FLW 962 "no $::env(LANE_CLOCK_MASTER) instance in the design"
}
set lvt_sum 0.0
dict for {name entry} $lvt_lanes {
  set lvt_sum [expr {$lvt_sum + [lindex $entry 3]}]
}
set lvt_mean [expr {$lvt_sum / [dict size $lvt_lanes]}]
puts $lvt_report [format "# lanes' mean pin arrival before the swaps %.1f ps, tolerance %s ps" $lvt_mean $lvt_tolerance]

set lane_vt_swaps 0
dict for {name entry} $lvt_lanes {
  lassign $entry inst pin buffers before
  set arrival [lvt_arrival $pin]
  set swaps 0
  set tried {}
  foreach buffer $buffers {
    if {abs($arrival - $lvt_mean) <= $lvt_tolerance} break
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} $master -> base flavour]} continue
    set order [expr {$arrival < $lvt_mean ? $lvt_slower : $lvt_faster}]
    # A buffer already at the end of the order (RVT when slower, SLVT when faster) has no next flavour
    if {![dict exists $order $flavour]} continue
    set next [dict get $order $flavour]
    set target ${base}_$next
    if {$next eq $flavour || [[ord::get_db] findMaster $target] eq "NULL"} continue
    replace_cell [$buffer getName] $target
    set moved [lvt_arrival $pin]
    lappend tried [format "%s %s %.1f" [$buffer getName] $target [expr {$moved - $lvt_mean}]]
    if {abs($moved - $lvt_mean) >= abs($arrival - $lvt_mean)} {
      replace_cell [$buffer getName] $master
      set arrival [lvt_arrival $pin]
      continue
    }
    set arrival $moved
    incr swaps
  }
  incr lane_vt_swaps $swaps
  set line [format "%s %.1f ps to %.1f ps from the lanes' mean at SS, %d of %d buffers swapped" \
    $name [expr {$before - $lvt_mean}] [expr {$arrival - $lvt_mean}] $swaps [llength $buffers]]
  puts "Lane clock swap: $line"
  puts $lvt_report $line
  foreach trial $tried {
    puts "Lane clock swap:   tried $trial ps"
    puts $lvt_report "  tried $trial ps"
  }
}

# Every lane again once all swaps are in, since a first buffer's input loads its tap
set lvt_low ""
set lvt_high ""
dict for {name entry} $lvt_lanes {
  set offset [expr {[lvt_arrival [lindex $entry 1]] - $lvt_mean}]
  if {$lvt_low eq "" || $offset < $lvt_low} {
    set lvt_low $offset
  }
  if {$lvt_high eq "" || $offset > $lvt_high} {
    set lvt_high $offset
  }
}
set line [format "%d buffers of %d lanes to another flavour; the lanes' pins at %.1f to %.1f ps from the mean" \
  $lane_vt_swaps [dict size $lvt_lanes] $lvt_low $lvt_high]
puts "Lane clock swap: $line"
puts $lvt_report $line
close $lvt_report
