# After the tree, ahead of timing repair: each clock gate whose enable misses setup at SS takes its SLVT flavour
#
# The repairs may not resize or swap clock gates, since the platform's don't-use list holds every ICG cell. An
# enable's setup time at SS is 76 ps on the RVT gate against 43 ps on the SLVT one, and the gate's clock pin lies ahead
# of its registers by its subtree's delay. On run T7's placement with the tree balanced (clock_balance.tcl), the only
# setup misses left at the tree step were cap_tready to the capture output gates' enables (-55.7 ps, 7 gates).
set gate_swaps 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
  -corner slow] {
  set end_pin [[$end vertex] pin]
  # Output ports have no instance
  if {[$end_pin is_top_level_port]} continue
  set inst [$end_pin instance]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} continue
  set master [get_name $cell]
  if {![regexp {^(ICG.*_ASAP7_75t)_(R|L)$} $master -> base flavour]} continue
  if {[[ord::get_db] findMaster ${base}_SL] eq "NULL"} continue
  replace_cell [get_full_name $inst] ${base}_SL
  incr gate_swaps
}
puts "Clock gates: $gate_swaps to SLVT for their enables' setup"
# The swaps changed cells under the last estimate, and the repair that follows refuses parasitics that no longer
# match the netlist (EST-0104, which stopped the tree stage of the make signoff run on commit 13218d0)
estimate_parasitics -placement
