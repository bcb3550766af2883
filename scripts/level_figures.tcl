# Hold-buffer area, SLVT share and utilization of one level, from its database
# usage: LEVEL=lane|tracker ODB=... [OUT=file] openroad -exit -no_init scripts/level_figures.tcl
#
# Targets (specification, Top budgets): hold buffers under 8% of cell area in each lane and under 10% at the top;
# SLVT at most 35% of cells at each level. Utilization is reported against the lane outline's plan of 58%; the
# specification gives it as a plan, not a limit, so it carries no PASS or FAIL.
#
# Counting rules:
# - Fill, tap and decap cells (LEF class CORE SPACER or CORE WELLTAP, or named FILL*, TAPCELL*, DECAP*) are left
#   out of every figure.
# - Cell area is the area of the level's own standard cells. Macros (the SRAMs, the register files and, at the
#   top, the lanes) are left out of it, and counted with the standard cells in utilization.
# - A hold buffer is an instance that OpenROAD's repair_timing inserted for hold. It names them hold<N> and logs
#   their number (RSZ-0032, "Inserted N hold buffers"); the name is the only record in the database of why a
#   buffer is there. An instance with such a name on a master other than BUF* or HB* means the rule no longer
#   holds, and the script stops.
# - The threshold voltage is the master's suffix: _ASAP7_75t_L, _R or _SL.
#
# Prints one line per figure. A figure that misses its target prints FAIL, and the script exits 1 once every figure
# is printed. It stops with ERROR and exits 1 when it cannot judge (a missing setting or file, no rows and so no core
# area, no standard cell, an unplaced cell, a master whose threshold voltage it cannot read, a hold-named instance
# that is no buffer).

proc stop {text} {
  puts "ERROR level_figures: $text"
  exit 1
}

foreach name {LEVEL ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
# Targets of each level: hold-buffer share of cell area (below), SLVT share of cells (at most), planned utilization
set targets {
  lane    {hold 8.0  slvt 35.0 plan 58.0}
  tracker {hold 10.0 slvt 35.0 plan {}}
}
if {![dict exists $targets $level]} {
  stop "unknown level '$level' (lane or tracker)"
}
set hold_limit [dict get $targets $level hold]
set slvt_limit [dict get $targets $level slvt]
set plan [dict get $targets $level plan]
if {![file readable $::env(ODB)]} {
  stop "cannot read $::env(ODB)"
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set physical 0
set standard 0
set standard_area 0.0
set macros 0
set macro_area 0.0
set unplaced {}
array set voltage_cells {L 0 R 0 SL 0}
array set voltage_area {L 0.0 R 0.0 SL 0.0}
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|TAPCELL|DECAP)} $name]} {
    incr physical
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> voltage]} {
    stop "cannot read the threshold voltage of [$inst getName] ($name)"
  }
  set area [area_um2 $master]
  incr standard
  set standard_area [expr {$standard_area + $area}]
  incr voltage_cells($voltage)
  set voltage_area($voltage) [expr {$voltage_area($voltage) + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      stop "[$inst getName] is named like a hold buffer but is a $name, so hold buffers cannot be told by name"
    }
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
  }
}

if {$standard == 0} {
  stop "no standard cell in $::env(ODB)"
}
if {[llength $unplaced]} {
  stop "[llength $unplaced] cells are not placed, first [lindex $unplaced 0]"
}
if {![llength [$block getRows]]} {
  stop "$::env(ODB) has no rows, so no core area"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  stop "$::env(ODB) has no core area (no rows)"
}

set lines {}
lappend lines "level $level, database $::env(ODB)"
lappend lines [format "cells: %d standard cells (%.1f um2), %d macros (%.1f um2); %d fill, tap and decap cells aside" \
  $standard $standard_area $macros $macro_area $physical]

# Hold buffers
set hold_share [expr {100.0 * $hold_area / $standard_area}]
set masters [join [lmap {master count} [lsort -stride 2 -index 0 $hold_masters] {format "%s %d" $master $count}] ", "]
if {$masters eq ""} {
  set masters "none"
}
lappend lines [format "%s hold_buffers: %d cells, %.2f um2, %.2f%% of standard-cell area (target under %.0f%%); masters: %s" \
  [expr {$hold_share < $hold_limit ? "PASS" : "FAIL"}] $hold_cells $hold_area $hold_share $hold_limit $masters]

# What the hold buffers delay: the pin of the first cell after each chain of hold buffers (SI of a scan flop is a
# shift path, D a functional path; a port or a buffer's A is an input or output path)
proc hold_load {inst depth} {
  if {$depth > 100} {
    stop "a chain of more than 100 hold buffers at [$inst getName]"
  }
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return unconnected
  }
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {(^|/)hold[0-9]+$} [$load getName]]} {
      return [hold_load $load [expr {$depth + 1}]]
    }
    return [[$iterm getMTerm] getName]
  }
  if {[llength [$net getBTerms]]} {
    return port
  }
  return unconnected
}
set hold_loads [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    dict incr hold_loads [hold_load $inst 0]
  }
}
set loads [join [lmap {pin count} [lsort -stride 2 -index 1 -integer -decreasing $hold_loads] {format "%s %d" $pin $count}] ", "]
lappend lines "REPORT hold_buffer_loads: [expr {$loads eq {} ? {none} : $loads}] (first pin after each hold buffer's chain)"

# Threshold voltages
set slvt_share [expr {100.0 * $voltage_cells(SL) / $standard}]
lappend lines [format "%s slvt: %d of %d standard cells, %.2f%% (target at most %.0f%%); LVT %d, RVT %d; by area SLVT %.2f%%" \
  [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}] $voltage_cells(SL) $standard $slvt_share $slvt_limit \
  $voltage_cells(L) $voltage_cells(R) [expr {100.0 * $voltage_area(SL) / $standard_area}]]

# Utilization
set utilization [expr {100.0 * ($standard_area + $macro_area) / $core_area}]
set text [format "utilization: %.2f%% (%.1f um2 of standard cells and %.1f um2 of macros over %.1f um2 of core)" \
  $utilization $standard_area $macro_area $core_area]
if {$plan ne ""} {
  append text [format ", plan %.1f%%" $plan]
} else {
  append text ", no plan at this level"
}
lappend lines "REPORT $text"

set output [join $lines "\n"]
puts $output
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  file mkdir [file dirname $::env(OUT)]
  set stream [open $::env(OUT) w]
  puts $stream $output
  close $stream
}
if {[llength [lsearch -all -regexp $lines {^FAIL }]]} {
  exit 1
}
