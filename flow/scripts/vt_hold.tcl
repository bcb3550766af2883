# Routed ECO: hold repaired by threshold swaps toward slower flavours alone, which keep each cell's footprint and
# pins, so the routed wires stay as they are
#
# In each of ECO_HOLD_VT_ROUNDS rounds, every cell on the shortest path to each endpoint that misses hold (at either
# corner) takes the next slower flavour of its master (SLVT to LVT, LVT to RVT), where that master exists, the cell is
# not on a clock net, and every path through its outputs keeps at least ECO_HOLD_VT_SETUP_PS of setup slack. The
# capture register is left as it is. A swap adds a few ps at FF, so this serves the small misses that the repair
# after global routing leaves on the extracted wires (run T7 as routed: hold -10.2 ps at FF, 20 endpoints); larger
# misses stay in the report.
set hold_rounds $::env(ECO_HOLD_VT_ROUNDS)
# get_property gives slack in the user's time unit (ps here), as the SDC counts it
set setup_floor $::env(ECO_HOLD_VT_SETUP_PS)
set hold_swaps 0
set slower {SL L L R}
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 \
    -sort_by_slack]
  if {![llength $ends]} break
  set worst [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
  # The cells are gathered first and swapped after: a timing query between swaps would update the timer under the
  # paths still being read
  set round_swaps 0
  set candidates {}
  set seen [dict create]
  foreach end $ends {
    # The endpoint's pin is the vertex's; the path's pin list runs from the endpoint back to the startpoint, which
    # may be a port with no instance
    set end_pin [[$end vertex] pin]
    set capture [expr {[$end_pin is_top_level_port] ? "" : [get_full_name [$end_pin instance]]}]
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [get_full_name $inst]
      if {$name eq $capture || [dict exists $seen $name]} continue
      dict set seen $name 1
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || $cell eq ""} continue
      if {![regexp {^(.*_ASAP7_75t)_(SL|L)$} [get_name $cell] -> base flavour]} continue
      lappend candidates [list $name ${base}_[dict get $slower $flavour]]
    }
  }
  set swaps {}
  foreach candidate $candidates {
    lassign $candidate name target
    set db_inst [[ord::get_db_block] findInst $name]
    if {$db_inst eq "NULL" || [[ord::get_db] findMaster $target] eq "NULL"} continue
    # Clock-network cells keep their flavour; so does a cell whose outputs lack the setup slack for the swap
    set keep 0
    foreach iterm [$db_inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set keep 1
        break
      }
      set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $setup_floor} {
        set keep 1
        break
      }
    }
    if {!$keep} {
      lappend swaps $candidate
    }
  }
  foreach candidate $swaps {
    replace_cell {*}$candidate
    incr round_swaps
  }
  incr hold_swaps $round_swaps
  puts "Vt hold: round $round, [llength $ends] endpoints miss hold, worst $worst ps, $round_swaps cells to a slower flavour"
  if {!$round_swaps} break
}
puts "Vt hold: $hold_swaps cells to a slower flavour"
