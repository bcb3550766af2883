# ECO on a routed level: slew and capacitance on extracted parasitics, and hold at SS and FF
#
# The stage loads the routed and filled database with the constraints that ECO_SDC names (a file in the results
# folder), reads the final report's extracted parasitics at both corners, repairs the slew and capacitance limits that
# the routed wires break, then hold at SS and FF with every existing cell held in place, and routes the changed nets
# again. It writes the database back as 6_1_fill.odb, from which the final report and the GDS are made again; the
# stage starts from the router's database each time, so it gives the same result when it runs again.
#
# Lane (make lane-eco): ECO_SDC is the shift constraints. Sign-off's shift mode times the scan inputs against the mean
# scan_clk arrival with a minimum delay of 0 ps, while the flow times the functional mode; in the lane these hops
# missed hold by up to 83 ps at SS in the first sign-off run of run L3, and 59 pins broke the cells' 320 ps slew on
# extracted parasitics (up to 368 ps).
# Top (make tracker-eco), with ECO_REROUTE = 0, by threshold swaps alone (below): ECO_SDC is the flow's constraints
# of the routed database (functional, with scan_en free and the scan ports at their chain's clock); setup by swaps to
# SLVT (vt_swap.tcl), then hold by swaps to slower flavours (vt_hold.tcl). The memory clock retap
# (macro_clock_retap.tcl, MACRO_CLOCK_RETAP_PS_UM) and the port buffers (port_buffers.tcl, PORT_BUFFER_CELL) need the
# router, and serve only with ECO_REROUTE = 1; the top now places its port buffers after global placement.
source $::env(SCRIPTS_DIR)/load.tcl
# The tree is built: port delays count from the mean clock arrival at the registers
set ::clock_tree_built 1
load_design 6_1_fill.odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_check_types -max_slew -max_capacitance -violators -digits 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY) == 1}]

# ECO_REROUTE = 0 (the top): threshold swaps alone, setup first (vt_swap.tcl) and then hold (vt_hold.tcl). No cell
# moves and every routed wire stays, so the stage needs no router. At the top, the detailed router takes up the whole
# die again whatever the ECO changed: in run T7 the routed ECO's first pass took 38 minutes against 38 for the first
# pass of the full route, at the same memory (27 GB), so an ECO with new cells costs as much as routing the top.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) == 0} {
  set vt_swaps 0
  if {!$hold_only && [info exists ::env(ECO_VT_ROUNDS)]} {
    source [file join [file dirname [info script]] vt_swap.tcl]
  }
  source [file join [file dirname [info script]] vt_hold.tcl]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set report [open $::env(REPORTS_DIR)/routed_eco[expr {$hold_only ? "_shift" : ""}].txt w]
  puts $report "# Threshold swaps by flow/scripts/routed_eco.tcl: $vt_swaps to SLVT for setup, $hold_swaps to a slower flavour for hold"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

remove_fillers

# Only new and resized cells may move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
# At the top, the memories' clock buffers move to the taps that give their offsets on the extracted wires
# ECO_HOLD_ONLY = 1 leaves these and the setup swaps out: a round that repairs hold alone
set ::retap_nets {}
if {!$hold_only && [info exists ::env(MACRO_CLOCK_RETAP_PS_UM)] && [info exists ::env(ECO_RETAP)]} {
  source [file join [file dirname [info script]] macro_clock_retap.tcl]
}
# A buffer at each input port that meets logic directly (port_buffers.tcl, with PORT_BUFFER_CELL set)
if {!$hold_only && [info exists ::env(PORT_BUFFER_CELL)]} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
# Setup at SS by threshold swaps, which leave the routed wires as they are (vt_swap.tcl, with ECO_VT_ROUNDS set)
if {!$hold_only && [info exists ::env(ECO_VT_ROUNDS)]} {
  source [file join [file dirname [info script]] vt_swap.tcl]
}
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires, so that the router lays them again
set added {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  lappend added [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::retap_nets {
  dict set touched [$net getName] $net
}
# So do the nets of every cell that a new cell stands beside (within ECO_NEIGHBOUR_UM in its row). Run T5's routed
# ECO stopped after 40 minutes of detailed routing with DRT-1231 (no access point) on the scan-enable pin of a flop
# beside a new hold buffer, on a net the ECO had not touched: the net's old wire ended where the new cell now
# stands. Routed again from its guide, such a net reaches the pin where the router can.
set reach [expr {int(round($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron]))}]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
array unset eco_rows
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  lappend eco_rows([$box yMin],[expr {[$box xMin] / $bin}]) $inst
}
set neighbours 0
foreach name $added {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
    if {![info exists eco_rows([$box yMin],$column)]} continue
    foreach other $eco_rows([$box yMin],$column) {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
}
puts "ECO: $neighbours cells beside new cells"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO: [llength $added] cells added, [dict size $touched] nets routed again"
if {![llength $added]} {
  utl::warn FLW 940 "the ECO added no cell"
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators -digits 3
report_worst_slack -min -digits 1

set report [open $::env(REPORTS_DIR)/routed_eco.txt w]
puts $report "# Cells added by flow/scripts/routed_eco.tcl: [llength $added]"
puts $report [join $added "\n"]
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
