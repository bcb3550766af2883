# Memory clock taps again on routed wires: each memory's clock buffer (macro_clock_attach.tcl) moves to another
# tap of the tree where the memory's offset misses its intent by more than MACRO_CLOCK_TOLERANCE_PS.
#
# The attach step chooses taps on placement parasitics, whose clock wires are all at M5's resistance. On run T12
# the routed wires were faster than that estimate where they were long, and the memories whose taps lay far away
# came out early: stream 0's SRAM from -69.8 ps at the end of the tree stage to -94.6 ps as routed (its 114 um
# input wire from 31.8 to 19.6 ps, its tap 18.3 ps earlier against 12.2 ps for the mean), stream 3's from -89.1 to
# -104.4 ps (an 83 um wire), while the four near memories moved by 4 ps or less. At global route (post_global_route.tcl)
# the wires have their layers, so the choice is made again there, and it is checked again after the changed nets
# are routed.
#
# The buffer and its wire to the memory stay, so the delay from the buffer's input to the memory's pin is known. A
# tap's predicted pin arrival is its own arrival, the input wire at MACRO_CLOCK_RETAP_PS_UM ps a micron of distance to
# the buffer, and that delay. Only taps within MACRO_CLOCK_RETAP_UM of the buffer are tried: a first version without
# that bound took far taps at global route, where the new wire and the buffer's slower input missed the prediction by
# up to 69 ps. The nearest prediction is taken where it is more than 3 ps nearer the intent than the tap as measured,
# and a memory whose new tap measures worse than its best so far goes back to that one in the next round (with
# ::retap_moves at 0, a round only does that). The changed nets are returned in ::retap_nets. Needs propagated clocks,
# parasitics of the current wires and an incremental global route open.
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock $::env(MACRO_CLOCK_NAME)
set intent $::env(MACRO_CLOCK_OFFSET_PS)
set tolerance $::env(MACRO_CLOCK_TOLERANCE_PS)
set wire_ps_um $::env(MACRO_CLOCK_RETAP_PS_UM)
set radius $::env(MACRO_CLOCK_RETAP_UM)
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
    if {[string match *_clock_buffer* [$inst getName]] || [string match *_balance_* [$inst getName]]} continue
    if {[retap_behind_gate $net]} continue
    set arrival [clock_arrival_ps [sta::find_pin [$inst getName]/Y] $clock slow max]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list $net $x $y $arrival]
  }
}

set report [open $::env(REPORTS_DIR)/macro_clocks_retap.txt a]
puts $report "# Memory clock taps at SS: mean flip-flop arrival [format %.1f $mean] ps, intent $intent ps"
puts $report "# predicted: the offset with the new tap; delay: from the buffer's input to the memory's pin"
puts $report [format "%-44s %9s %9s %-32s %9s %-32s" memory offset_ps delay_ps old_tap predicted new_tap]
foreach entry $memory_buffers {
  lassign $entry buffer memory_pin
  set pin_arrival [required_clock_arrival_ps [sta::find_pin $memory_pin] $clock slow max]
  set old_net [[$buffer findITerm A] getNet]
  # From the buffer's input to the memory's pin, and the input wire as it stands
  set buffer_arrival [required_clock_arrival_ps [sta::find_pin [$buffer getName]/A] $clock slow max]
  set delay [expr {$pin_arrival - $buffer_arrival}]
  set offset [expr {$pin_arrival - $mean}]
  lassign [$buffer getLocation] bx by
  # The best tap seen in earlier rounds comes back where this round's measure is worse
  set key [$buffer getName]
  set error [expr {abs($pin_arrival - $target)}]
  set best $old_net
  set best_arrival $pin_arrival
  if {[info exists ::retap_best($key)] && [lindex $::retap_best($key) 1] < $error} {
    set best [lindex $::retap_best($key) 0]
    set best_arrival [expr {$target + [lindex $::retap_best($key) 1]}]
  } else {
    set ::retap_best($key) [list $old_net $error]
    if {$error > $tolerance && (![info exists ::retap_moves] || $::retap_moves)} {
      set found_cost $error
      foreach tap $taps {
        lassign $tap net x y arrival
        set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
        if {$distance > $radius} continue
        set predicted [expr {$arrival + $wire_ps_um * $distance + $delay}]
        if {abs($predicted - $target) < $found_cost - $gain} {
          set best $net
          set best_arrival $predicted
          set found_cost [expr {abs($predicted - $target)}]
        }
      }
    }
  }
  if {$best ne $old_net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
    lappend ::retap_nets $old_net $best
  }
  puts $report [format "%-44s %9.1f %9.1f %-32s %9.1f %-32s" [lindex [split $memory_pin /] 0] $offset $delay \
    [$old_net getName] [expr {$best_arrival - $mean}] [$best getName]]
}
close $report

