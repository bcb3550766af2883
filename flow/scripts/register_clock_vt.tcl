# Routed ECO: the scheduled registers' clock offsets, and the leaves farthest from the mean, trimmed by threshold
# swaps on the buffers of their leaves
#
# The tree stage holds the state pipeline's write-data registers (CLOCK_SCHEDULED_REGISTERS, intent 0 ps) within
# CLOCK_SCHEDULED_TOLERANCE_PS of the mean arrival at the top's flip-flops on placement parasitics (clock_balance.tcl).
# On the routed wires they came later: run T21's tree stage had them at +1.7 to +7.5 ps, and the offset report of
# the routed levels at +15.5 to +17.8 ps at SS for 31 of the 61, against the 15 ps tolerance.
#
# Here each leaf net that clocks a scheduled register lying more than ECO_SCHEDULED_TOLERANCE_PS from the intent at
# SS, on the extracted wires, takes the next flavour on its buffers (faster where it is late, slower where it is
# early): the leaf's driver first, then each buffer above it whose output drives that chain alone, at most
# ECO_SCHEDULED_DEPTH buffers, one at a time, until the leaf's scheduled registers lie within the tolerance. A swap
# that does not bring the leaf's worst scheduled register nearer the intent is undone. A swap keeps the footprint
# and the pins, so no wire changes; it moves the other flip-flops of the same leaf by the same few ps, and the setup
# and hold swaps of routed_eco.tcl that follow time the result.
#
# Sourced by macro_clock_vt.tcl after the memories' swaps, in its session (loaded database, extracted parasitics,
# clock_arrival.tcl), where ECO_SCHEDULED_TOLERANCE_PS is set. The figures go to reports/routed_eco_registers.txt.
if {![info exists ::env(ECO_SCHEDULED_TOLERANCE_PS)]} {
  puts "Scheduled register swap: off (ECO_SCHEDULED_TOLERANCE_PS is not set)"
  return
}
set rvt_block [ord::get_db_block]
set rvt_clock $::env(MACRO_CLOCK_NAME)
set rvt_tolerance $::env(ECO_SCHEDULED_TOLERANCE_PS)
set rvt_depth [expr {[info exists ::env(ECO_SCHEDULED_DEPTH)] ? $::env(ECO_SCHEDULED_DEPTH) : 3}]
set rvt_slower {SL L L R}
set rvt_faster {R L L SL}
set rvt_report [open $::env(REPORTS_DIR)/routed_eco_registers.txt w]
puts $rvt_report "# Scheduled register clock offsets at SS before and after the swaps of flow/scripts/register_clock_vt.tcl"

proc rvt_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The scheduled registers, by the leaf net that clocks them
set rvt_leaves [dict create]
set rvt_count 0
foreach pattern $::env(CLOCK_SCHEDULED_REGISTERS) {
  set found 0
  foreach inst [$rvt_block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match "*DF*" [[$inst getMaster] getName]]} continue
    dict lappend rvt_leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]
    incr found
  }
  if {!$found} {
    utl::error FLW 945 "no flip-flop matches the scheduled register pattern $pattern"
  }
  incr rvt_count $found
}

# The offset farthest from the intent (0 ps) among REGISTERS, at SS against MEAN
proc rvt_offset {registers mean} {
  set rvt_clock $::env(MACRO_CLOCK_NAME)
  clock_arrival_search
  set worst ""
  foreach name $registers {
    set offset [expr {[required_clock_arrival_ps [sta::find_pin $name/CLK] $rvt_clock slow max] - $mean}]
    if {$worst eq "" || abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

set rvt_mean [mean_register_arrival_ps $rvt_clock slow]
set rvt_swaps 0
set rvt_outside 0
dict for {leaf registers} $rvt_leaves {
  set net [$rvt_block findNet $leaf]
  set offset [rvt_offset $registers $rvt_mean]
  set before $offset
  # The leaf's driver, then the buffers above it that drive this chain alone
  set buffers {}
  set driver [rvt_driver $net]
  while {$driver ne "" && [llength $buffers] < $rvt_depth && [string match BUF* [[$driver getMaster] getName]]} {
    lappend buffers $driver
    set up [[$driver findITerm A] getNet]
    if {[llength [$up getITerms]] != 2} break
    set driver [rvt_driver $up]
  }
  set tried {}
  set swaps 0
  foreach buffer $buffers {
    if {abs($offset) <= $rvt_tolerance} break
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} $master -> base flavour]} continue
    set order [expr {$offset < 0 ? $rvt_slower : $rvt_faster}]
    # A buffer already at the end of the order (RVT when slower, SLVT when faster) has no next flavour
    if {![dict exists $order $flavour]} continue
    set next [dict get $order $flavour]
    set target ${base}_$next
    if {$next eq $flavour || [[ord::get_db] findMaster $target] eq "NULL"} continue
    replace_cell [$buffer getName] $target
    set moved [rvt_offset $registers $rvt_mean]
    lappend tried [format "%s %s %+.1f" [$buffer getName] $target $moved]
    if {abs($moved) >= abs($offset)} {
      replace_cell [$buffer getName] $master
      continue
    }
    set offset $moved
    incr swaps
  }
  incr rvt_swaps $swaps
  if {abs($offset) > $rvt_tolerance} {
    incr rvt_outside
  }
  set line [format "%s: %d scheduled registers, worst %+.1f ps to %+.1f ps at SS (mean %.1f), %d of %d buffers swapped" \
    $leaf [llength $registers] $before $offset $rvt_mean $swaps [llength $buffers]]
  puts "Scheduled register swap: $line"
  puts $rvt_report $line
  foreach trial $tried {
    puts $rvt_report "  tried $trial ps"
  }
}
set line "$rvt_swaps buffers on [dict size $rvt_leaves] leaves of $rvt_count scheduled registers to another flavour;\
  $rvt_outside leaves still outside $rvt_tolerance ps"
puts "Scheduled register swap: $line"
puts $rvt_report $line

# Then the other leaves the same way, towards the mean: each leaf net whose flip-flops reach more than
# ECO_CLOCK_TRIM_PS past the mean at SS on the extracted wires (late or early). Flat timing judges core_clk's skew
# over every pair of flip-flops, so its late spread is set by the few at either end: on T22's tree stage 8
# flip-flops behind the buffers of clock_sink_split.tcl lay 35 to 37 ps after the mean and 29 of the tag match's
# 20 to 23 ps before it, the rest within 20 ps.
if {[info exists ::env(ECO_CLOCK_TRIM_PS)]} {
  set trim $::env(ECO_CLOCK_TRIM_PS)
  clock_arrival_search
  set trim_leaves [dict create]
  set trim_extreme [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set db_inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match "*DF*" [[$db_inst getMaster] getName]]} continue
    set arrival [clock_arrival_ps $pin $rvt_clock slow max]
    if {$arrival eq ""} continue
    set leaf [[[$db_inst findITerm CLK] getNet] getName]
    if {[dict exists $rvt_leaves $leaf]} continue
    dict lappend trim_leaves $leaf [$db_inst getName]
    set offset [expr {$arrival - $rvt_mean}]
    if {![dict exists $trim_extreme $leaf] || abs($offset) > abs([dict get $trim_extreme $leaf])} {
      dict set trim_extreme $leaf $offset
    }
  }
  set trim_swaps 0
  set trim_count 0
  set trim_outside 0
  dict for {leaf offset} $trim_extreme {
    if {abs($offset) <= $trim} continue
    incr trim_count
    set registers [dict get $trim_leaves $leaf]
    set before $offset
    set buffers {}
    set driver [rvt_driver [$rvt_block findNet $leaf]]
    while {$driver ne "" && [llength $buffers] < $rvt_depth && [string match BUF* [[$driver getMaster] getName]]} {
      lappend buffers $driver
      set up [[$driver findITerm A] getNet]
      if {[llength [$up getITerms]] != 2} break
      set driver [rvt_driver $up]
    }
    set swaps 0
    foreach buffer $buffers {
      if {abs($offset) <= $trim} break
      set master [[$buffer getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} $master -> base flavour]} continue
      set order [expr {$offset < 0 ? $rvt_slower : $rvt_faster}]
      # A buffer already at the end of the order (RVT when slower, SLVT when faster) has no next flavour
      if {![dict exists $order $flavour]} continue
      set next [dict get $order $flavour]
      set target ${base}_$next
      if {$next eq $flavour || [[ord::get_db] findMaster $target] eq "NULL"} continue
      replace_cell [$buffer getName] $target
      set moved [rvt_offset $registers $rvt_mean]
      if {abs($moved) >= abs($offset)} {
        replace_cell [$buffer getName] $master
        continue
      }
      set offset $moved
      incr swaps
    }
    incr trim_swaps $swaps
    if {abs($offset) > $trim} {
      incr trim_outside
    }
    puts $rvt_report [format "%s: %d flip-flops, farthest %+.1f ps to %+.1f ps at SS, %d of %d buffers swapped" \
      $leaf [llength $registers] $before $offset $swaps [llength $buffers]]
  }
  set line "$trim_swaps buffers on $trim_count leaves beyond $trim ps to another flavour; $trim_outside leaves still beyond"
  puts "Clock trim swap: $line"
  puts $rvt_report $line
}
close $rvt_report
