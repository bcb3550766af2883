# Before the top's clock tree: the steps that the lane shares (pre_cts.tcl), then the root cell of core_clk
#
# Synthesis makes the clock multiplexer at the root of core_clk (u_core_clock_mux, rtl/common/clock_mux.sv) from one
# AO21x1, the only cell between the core_clk port and the tree. In run T5 that cell took 82 ps at SS and its slow
# output edge cost the first tree buffer another 52 ps, on the way to every sink. CLOCK_ROOT_CELL, a stronger cell
# of the same function, takes its place; on T5's routed tree that was 48 ps earlier at every sink (LVT AO21x2).
source [file join [file dirname [info script]] pre_cts.tcl]

set block [ord::get_db_block]
set root_port [$block findBTerm $::env(MACRO_CLOCK_NAME)]
if {$root_port eq "NULL"} {
  utl::error FLW 931 "no port $::env(MACRO_CLOCK_NAME)"
}
set root_cells {}
foreach iterm [[$root_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match AO21* [[$inst getMaster] getName]]} {
    lappend root_cells [$inst getName]
  }
}
if {[llength $root_cells] != 1} {
  utl::error FLW 932 "expected one AO21 clock multiplexer on port $::env(MACRO_CLOCK_NAME), found [llength $root_cells]"
}
set root_cell [lindex $root_cells 0]
set old_master [[[$block findInst $root_cell] getMaster] getName]
replace_cell $root_cell $::env(CLOCK_ROOT_CELL)
puts "Clock root: $root_cell from $old_master to $::env(CLOCK_ROOT_CELL)"
