# Routed ECO: hold repaired by threshold swaps toward slower flavours alone, which keep each cell's footprint and
# pins, so the routed wires stay as they are
#
# In each of ECO_HOLD_VT_ROUNDS rounds, every cell on the shortest path to each endpoint within ECO_HOLD_VT_MARGIN_PS
# of missing hold (at either corner) takes the next slower flavour of its master (SLVT to LVT, LVT to RVT). A cell on
# a clock net keeps its master, and so does the capture register. Each swap is undone when a path through the cell's
# outputs is left with less than ECO_HOLD_VT_SETUP_PS of setup slack at SS.
# The hold buffers of a buffer's width (HB2xp67 for BUFx2) are no swap: their output pin is shorter on M1, and on
# run T20 a BUFx2 that became HB2xp67 lost its output wire in the extraction although its preferred access point lay
# on the new pin.
set hold_rounds $::env(ECO_HOLD_VT_ROUNDS)
# get_property gives slack in the user's time unit (ps here), as the SDC counts it
set setup_floor $::env(ECO_HOLD_VT_SETUP_PS)
set hold_margin [expr {[info exists ::env(ECO_HOLD_VT_MARGIN_PS)] ? $::env(ECO_HOLD_VT_MARGIN_PS) : 0}]
set hold_swaps 0
set hold_undone 0
set slower {SL L L R}
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin \
    -sort_by_slack]
  if {![llength $ends]} break
  set worst [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
  # The cells are gathered first and swapped after: a timing query between swaps would update the timer under the
  # paths still being read
  set candidates {}
  set seen [dict create]
  foreach end $ends {
    # The endpoint's pin is the vertex's; the path's pin list runs from the endpoint back to the startpoint, which
    # may be a port with no instance
    set end_pin [[$end vertex] pin]
    set capture [expr {[$end_pin is_top_level_port] ? "" : [get_full_name [$end_pin instance]]}]
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {$name eq $capture || [dict exists $seen $name]} continue
      dict set seen $name 1
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || $cell eq ""} continue
      set master [get_name $cell]
      if {[regexp {^(.*_ASAP7_75t)_(SL|L)$} $master -> base flavour]} {
        lappend candidates [list $inst ${base}_[dict get $slower $flavour]]
      }
    }
  }

  set round_swaps 0
  foreach candidate $candidates {
    lassign $candidate inst target
    # The database escapes the brackets of bus indices, so the instance is found from the timer's object
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[ord::get_db] findMaster $target]
    if {$db_inst eq "NULL" || $master eq "NULL"} continue
    set clock_cell 0
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} continue

    set name [get_full_name $inst]
    set original [get_name [$inst liberty_cell]]
    replace_cell $name $target
    set short 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $setup_floor} {
        set short 1
      }
    }
    if {$short} {
      replace_cell $name $original
      incr hold_undone
      continue
    }
    incr round_swaps
  }
  incr hold_swaps $round_swaps
  puts "Vt hold: round $round, [llength $ends] endpoints under $hold_margin ps of hold, worst $worst ps, $round_swaps cells to a slower flavour"
  if {!$round_swaps} break
}
puts "Vt hold: $hold_swaps cells to a slower flavour, $hold_undone swaps undone for setup"

if {[info exists ::env(ECO_PORT_HOLD_PORTS)]} {
  source [file join [file dirname [info script]] port_hold.tcl]
}
