# Routed ECO: each memory's clock offset trimmed by threshold swaps on the memory's own clock buffers
#
# The tree stage hangs each memory on buffers of its own (macro_clock_attach.tcl), at the tap whose arrival on
# placement parasitics brings its clock pins MACRO_CLOCK_OFFSET_PS from the mean arrival at the top's flip-flops.
# On the routed wires the far SRAMs came earlier: in run T16, flat timing of the routed levels read streams 2 and 3
# at -100.6 and -95.2 ps at SS, where the tree stage had -91.8 and -84.6 ps. A swap of both of their BUFx12 from LVT
# to RVT, tried on T16's routed database, moved them to -81.4 and -75.7 ps at SS, with the mean arrival and the
# worst setup and hold slack of the top as before.
#
# Each memory (MACRO_CLOCK_MASTERS) whose worst clock pin lies more than MACRO_CLOCK_TOLERANCE_PS from the intent at
# SS takes the next flavour on its chain's buffers (slower where it is early, faster where it is late), the buffer
# at its pins first, one at a time, until it lies within the tolerance. A swap that does not bring it nearer the
# intent is undone, and the next buffer is tried. These buffers drive only the chain and the memory's clock pins, and a swap
# keeps the footprint and the pins, so no register's clock path and no wire changes; the tap sees the buffer's
# input capacitance of the other flavour.
#
# A session of its own ahead of routed_eco.tcl (make tracker-eco), with ECO_MACRO_VT = 1: it loads 6_1_fill.odb with
# the constraints that ECO_SDC names and the final report's extracted parasitics at both corners, as routed_eco.tcl
# does, swaps the lanes' clock buffers (lane_clock_vt.tcl), then the memories', then the scheduled registers' leaves
# (register_clock_vt.tcl), and writes the database back, so that the setup and hold swaps that follow see the
# interface paths at their new clock. The memories' figures go to reports/routed_eco_memory.txt.
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(ECO_MACRO_VT)] || $::env(ECO_MACRO_VT) != 1} {
  puts "Memory clock swap: off (ECO_MACRO_VT is not 1)"
  exit
}
set ::clock_tree_built 1
load_design 6_1_fill.odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] clock_arrival.tcl]
set mvt_report [open $::env(REPORTS_DIR)/routed_eco_memory.txt w]
puts $mvt_report "# Memory clock offsets at SS before and after the swaps of flow/scripts/macro_clock_vt.tcl"

set mvt_block [ord::get_db_block]
set mvt_clock $::env(MACRO_CLOCK_NAME)
set mvt_intent $::env(MACRO_CLOCK_OFFSET_PS)
set mvt_tolerance $::env(MACRO_CLOCK_TOLERANCE_PS)
set mvt_slower {SL L L R}
set mvt_faster {R L L SL}
set macro_vt_swaps 0

# The clock pins of a memory that a chain of *_clock_buffer cells drives, and that chain's buffers from the pins up
proc mvt_chain {inst} {
  set pins {}
  set buffers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match *_clock_buffer [$driver getName]]} continue
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {[llength $buffers]} continue
    while {$driver ne "" && [string match *_clock_buffer [$driver getName]]} {
      lappend buffers $driver
      set up [[$driver findITerm A] getNet]
      set driver ""
      foreach other [$up getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
  }
  return [list $pins $buffers]
}

# The offset of the pin of PINS farthest from the intent, at SS against MEAN
proc mvt_offset {pins mean} {
  global mvt_clock mvt_intent
  clock_arrival_search
  set worst ""
  foreach name $pins {
    set offset [expr {[required_clock_arrival_ps [sta::find_pin $name] $mvt_clock slow max] - $mean}]
    if {$worst eq "" || abs($offset - $mvt_intent) > abs($worst - $mvt_intent)} {
      set worst $offset
    }
  }
  return $worst
}

# The lanes' core_clk pins first (lane_clock_vt.tcl), since the memories' intent counts from the top's mean alone
source [file join [file dirname [info script]] lane_clock_vt.tcl]

set mvt_mean [mean_register_arrival_ps $mvt_clock slow]
set mvt_memories 0
foreach inst [$mvt_block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_CLOCK_MASTERS)} continue
  lassign [mvt_chain $inst] pins buffers
  if {![llength $pins]} {
    utl::error FLW 931 "memory [$inst getName] has no clock pin on a chain of its own"
  }
  incr mvt_memories
  set offset [mvt_offset $pins $mvt_mean]
  set before $offset
  set swaps 0
  set tried {}
  foreach buffer $buffers {
    if {abs($offset - $mvt_intent) <= $mvt_tolerance} break
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} $master -> base flavour]} continue
    set order [expr {$offset < $mvt_intent ? $mvt_slower : $mvt_faster}]
    # A buffer already at the end of the order (RVT when slower, SLVT when faster) has no next flavour
    if {![dict exists $order $flavour]} continue
    set next [dict get $order $flavour]
    set target ${base}_$next
    if {$next eq $flavour || [[ord::get_db] findMaster $target] eq "NULL"} continue
    replace_cell [$buffer getName] $target
    set moved [mvt_offset $pins $mvt_mean]
    lappend tried [format "%s %s %.1f" [$buffer getName] $target $moved]
    if {abs($moved - $mvt_intent) >= abs($offset - $mvt_intent)} {
      replace_cell [$buffer getName] $master
      set offset [mvt_offset $pins $mvt_mean]
      continue
    }
    set offset $moved
    incr swaps
  }
  incr macro_vt_swaps $swaps
  set line [format "%s %.1f ps to %.1f ps at SS (intent %s, mean %.1f), %d of %d buffers swapped" \
    [$inst getName] $before $offset $mvt_intent $mvt_mean $swaps [llength $buffers]]
  puts "Memory clock swap: $line"
  puts $mvt_report $line
  foreach trial $tried {
    puts "Memory clock swap:   tried $trial ps"
    puts $mvt_report "  tried $trial ps"
  }
}
if {!$mvt_memories} {
  utl::error FLW 932 "no memory of $::env(MACRO_CLOCK_MASTERS) in the design"
}
puts "Memory clock swap: $macro_vt_swaps buffers of $mvt_memories memories to another flavour"
puts $mvt_report "$macro_vt_swaps buffers of $mvt_memories memories to another flavour"
close $mvt_report
# Then the scheduled registers' leaves the same way (register_clock_vt.tcl)
source [file join [file dirname [info script]] register_clock_vt.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
