# After the tree: clock nets whose flip-flop or clock-gate pins see a slow edge get a buffer beside their far sinks
#
# The tree builder leaves some nets long: a segment of the clock gates' tree or a latency buffer's net that runs
# 100 to 140 um to two to four sinks, or a gated clock's leaf across its registers. Sign-off holds every clock pin
# to 60 ps of slew at TT on the routed wires. A split of every clock wire over 40 um (repair_clock_nets in
# post_cts.tcl with CLOCK_NET_MAX_WIRE_UM) kept run T21's pins within 48.2 ps at SS on the flow's estimate, but it
# put its buffers, of whatever size the repair picked (BUFx2 to BUFx6f, mostly SLVT), on 138 nets along the tree,
# up to six of them on one path: on T21's placement the raw tree reached the flip-flops at 490.8 to 684.8 ps at SS
# with the split and at 401.0 to 504.4 ps without it (with the macro clusters of 20 um of config.mk), and the
# balance that follows can only delay the early ones.
#
# Here only the nets with a flip-flop or clock-gate pin over CLOCK_SINK_SLEW_PS at SS (the flow's estimate, M5 clock
# wires) are split: the sinks that lie more than CLOCK_SINK_REACH_UM from the driver go in groups of sinks within
# CLOCK_SINK_REACH_UM of each other, and each group gets a CLOCK_BALANCE_BUFFER at its centre. On T21's placement
# that is four nets (worst pin 73.4 ps, a clock gate 110 um from its driver). Sourced by clock_balance.tcl before
# the groups are measured, with the tree's parasitics estimated; its procedures read no global variable, since the
# flow may source it inside a procedure.
if {![info exists ::env(CLOCK_SINK_SLEW_PS)]} {
  return
}
set css_block [ord::get_db_block]
set css_dbu [$css_block getDbUnitsPerMicron]
set css_reach [expr {$::env(CLOCK_SINK_REACH_UM) * $css_dbu}]
set css_limit $::env(CLOCK_SINK_SLEW_PS)
set css_master $::env(CLOCK_BALANCE_BUFFER)

# The flip-flop and clock-gate pins of a clock net with their estimated slew at SS (ps), worst first
proc css_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match "*DF*" [$master getName]] && ![string match ICG* [$master getName]]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    lappend sinks [list [get_property $pin slew_max] $iterm]
  }
  return [lsort -real -decreasing -index 0 $sinks]
}

proc css_worst {} {
  set worst 0.0
  set where ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks [css_sinks $net]
    if {[llength $sinks] && [lindex $sinks 0 0] > $worst} {
      set worst [lindex $sinks 0 0]
      set where [$net getName]
    }
  }
  return [list $worst $where]
}

sta::worst_slack_cmd max
lassign [css_worst] css_before css_before_net
set css_nets 0
set css_buffers 0
foreach net [$css_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks [css_sinks $net]
  if {![llength $sinks] || [lindex $sinks 0 0] <= $css_limit} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] dx dy
  # Every load of the net beyond the reach, in groups within the reach of the group's first load
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $css_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  regsub -all {[^A-Za-z0-9_]} [$driver getName] _ plain
  set group_index 0
  while {[llength $far]} {
    lassign [lindex $far 0] first fx fy
    set group {}
    set rest {}
    foreach load $far {
      lassign $load iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= $css_reach} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $css_master -net [sta::find_net [$net getName]] -load_pins $pins \
      -location [list [expr {$sx / $count / $css_dbu}] [expr {$sy / $count / $css_dbu}]] \
      -buffer_name ${plain}_sink_split_$group_index
    # The new net is the one that the group's first load now sits on, and it carries the clock
    set load_net [[lindex $group 0 0] getNet]
    if {$load_net eq "NULL" || $load_net eq $net} {
      utl::error FLW 946 "clock sink split: [[[lindex $group 0 0] getInst] getName] not moved to a buffer of its own"
    }
    $load_net setSigType CLOCK
    incr group_index
    incr css_buffers
  }
  if {$group_index} {
    incr css_nets
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [css_worst] css_after css_after_net
puts [format "Clock sink split: %d nets over %.0f ps, %d buffers; worst flip-flop or gate pin %.1f ps (%s) before, %.1f ps (%s) after, at SS" \
  $css_nets $css_limit $css_buffers $css_before $css_before_net $css_after $css_after_net]
