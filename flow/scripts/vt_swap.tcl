# Routed ECO: setup at SS repaired by threshold swaps alone, which keep each cell's footprint and pins, so the routed
# wires stay as they are
#
# The drivers of pins over their slew limit go to SLVT first (vt_slew.tcl). Then, in each of ECO_VT_ROUNDS rounds,
# every cell on the worst path to each endpoint within ECO_VT_SETUP_MARGIN_PS of missing setup at SS takes the SLVT
# flavour of its master, where that master exists and the cell is not on a clock net. A clock gate at the end of such a path takes it too:
# its enable's setup time is 76 ps at SS as RVT against 43 ps as SLVT (run T7's tree stage, cap_tready to the
# capture output gates). The repairs of the flow cannot do this, since the platform's don't-use list holds every
# clock gate. Hold is repaired after this step.
source [file join [file dirname [info script]] vt_slew.tcl]

set vt_rounds $::env(ECO_VT_ROUNDS)
set setup_margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN_PS)] ? $::env(ECO_VT_SETUP_MARGIN_PS) : 0}]
set vt_swaps 0
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin \
    -sort_by_slack -corner slow]
  if {![llength $ends]} break
  set worst [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
  set round_swaps 0
  set seen [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [get_full_name $inst]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      # The database escapes the brackets of bus indices (match_config_data\[11\]), so a lookup by the timer's
      # name misses every register
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} continue
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || $cell eq ""} continue
      set master [get_name $cell]
      if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base flavour]} continue
      # Clock-network cells keep their flavour
      set clock_cell 0
      foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell && ![string match ICG* $master]} continue
      set target ${base}_SL
      if {[[ord::get_db] findMaster $target] eq "NULL"} continue
      replace_cell $name $target
      incr round_swaps
    }
  }
  incr vt_swaps $round_swaps
  puts "Vt swap: round $round, [llength $ends] endpoints under $setup_margin ps of setup at SS, worst $worst ps, $round_swaps cells to SLVT"
  if {!$round_swaps} break
}
puts "Vt swap: $vt_swaps cells to SLVT"
