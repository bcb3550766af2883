# Routed ECO at the top: each memory's clock buffer (macro_clock_attach.tcl) moves to another tap of the tree where
# the memory's offset on extracted parasitics misses its intent by more than MACRO_CLOCK_TOLERANCE_PS.
#
# The attach step chooses taps on placement parasitics. On run T5's routed top the six offsets came out 39 ps
# earlier to 17 ps later than that estimate (-124.4 to -50.9 ps against -80 ps), mostly in the long wire from each
# buffer to its memory. Here the buffer and its wire to the memory stay as routed, so the delay from the buffer's
# input to the memory's pin is known from the extracted wires. Only taps within MACRO_CLOCK_RETAP_UM of the buffer
# are tried, so that the new input wire is short, and the one whose arrival plus that delay comes nearest the
# intended pin arrival is taken, where it comes more than 3 ps nearer than the routed tap. The changed nets are returned in ::retap_nets, for the caller to route again.
# Needs clock_arrival.tcl, extracted parasitics, propagated clocks, and an incremental global route open.
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock $::env(MACRO_CLOCK_NAME)
set intent $::env(MACRO_CLOCK_OFFSET_PS)
set tolerance $::env(MACRO_CLOCK_TOLERANCE_PS)
set radius [expr {$::env(MACRO_CLOCK_RETAP_UM) * $dbu}]
# A tap is changed only for a gain of more than this, since the new input wire is not in the estimate
set gain 3.0
set ::retap_nets {}

# Taps as in macro_clock_attach.tcl: outputs of the tree's buffers with no clock gate ahead of them
proc retap_behind_gate {net} {
  global retap_gate_cache
  set key [$net getName]
  if {[info exists retap_gate_cache($key)]} {
    return $retap_gate_cache($key)
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set gated [retap_behind_gate [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  set retap_gate_cache($key) $gated
  return $gated
}

set mean [mean_register_arrival_ps $clock slow]
set target [expr {$mean + $intent}]
set masters $::env(MACRO_CLOCK_MASTERS)

# The memories' own buffers: a buffer whose output net reaches only memory clock pins
set memory_buffers {}
foreach inst [$block getInsts] {
  if {![string match *_clock_buffer [$inst getName]]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} continue
  set memory_pin ""
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] in $masters} {
      set memory_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$memory_pin ne ""} {
    lappend memory_buffers [list $inst $memory_pin]
  }
}
if {![llength $memory_buffers]} {
  utl::error FLW 941 "no memory clock buffer found for the retap"
}

clock_arrival_search
set taps {}
array unset retap_gate_cache
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match *_clock_buffer [$inst getName]]} continue
    if {[retap_behind_gate $net]} continue
    set arrival [clock_arrival_ps [sta::find_pin [$inst getName]/Y] $clock slow max]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list $net $x $y $arrival]
  }
}

set report [open $::env(REPORTS_DIR)/macro_clocks_retap.txt w]
puts $report "# Memory clock taps on extracted parasitics at SS: mean flip-flop arrival [format %.1f $mean] ps, intent $intent ps"
puts $report "# predicted: the offset with the new tap, taking the same delay from the tap to the pin"
puts $report [format "%-44s %9s %9s %-32s %9s %-32s" memory offset_ps delay_ps old_tap predicted new_tap]
foreach entry $memory_buffers {
  lassign $entry buffer memory_pin
  set pin_arrival [required_clock_arrival_ps [sta::find_pin $memory_pin] $clock slow max]
  set old_net [[$buffer findITerm A] getNet]
  set old_arrival ""
  foreach tap $taps {
    if {[lindex $tap 0] eq $old_net} {
      set old_arrival [lindex $tap 3]
    }
  }
  if {$old_arrival eq ""} {
    utl::error FLW 942 "[$buffer getName] is on no tap of the $clock tree"
  }
  # From the tap's driver to the memory's pin: the input wire, the buffer and its routed wire to the memory
  set delay [expr {$pin_arrival - $old_arrival}]
  set offset [expr {$pin_arrival - $mean}]
  set best $old_net
  set best_arrival $old_arrival
  if {abs($pin_arrival - $target) > $tolerance} {
    lassign [$buffer getLocation] bx by
    set found $old_net
    set found_arrival $old_arrival
    foreach tap $taps {
      lassign $tap net x y arrival
      if {abs($x - $bx) + abs($y - $by) > $radius} continue
      if {abs($arrival + $delay - $target) < abs($found_arrival + $delay - $target)} {
        set found $net
        set found_arrival $arrival
      }
    }
    if {abs($found_arrival + $delay - $target) < abs($pin_arrival - $target) - $gain} {
      set best $found
      set best_arrival $found_arrival
    }
  }
  if {$best ne $old_net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
    lappend ::retap_nets $old_net $best
  }
  puts $report [format "%-44s %9.1f %9.1f %-32s %9.1f %-32s" [lindex [split $memory_pin /] 0] $offset $delay \
    [$old_net getName] [expr {$best_arrival + $delay - $mean}] [$best getName]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/macro_clocks_retap.txt]
