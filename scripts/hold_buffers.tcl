# Hold buffers of the lane and the top by what they delay, from the routed databases
# usage: [LANE_ODB=...] [TRACKER_ODB=...] [HOLD_OUT=build/reports/hold_buffers] [RUN_NAME=...] [RUN_COMMIT=...]
#   [LANE_RUN_NAME=...] openroad -exit -no_init scripts/hold_buffers.tcl
# A level at or above its share is marked FAIL, and the script exits 1 once the report is written. It stops with
# ERROR and exits 1 when it cannot judge.

proc stop {text} {
  puts "ERROR hold_buffers: $text"
  exit 1
}

cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set databases [dict create \
  lane [setting LANE_ODB build/flow/lane/results/asap7/lane/base/6_final.odb] \
  tracker [setting TRACKER_ODB build/flow/tracker/results/asap7/tracker/base/6_final.odb]]
set out [setting HOLD_OUT build/reports/hold_buffers]
set run [setting RUN_NAME unnamed]
if {[catch {exec git rev-parse --short HEAD} head]} {
  set head unknown
} elseif {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
  append head " with local changes"
}
set commit [setting RUN_COMMIT $head]
set runs [dict create lane [setting LANE_RUN_NAME $run] tracker $run]

# Specification, Top budgets: hold buffers below this share of each level's standard-cell area (%)
set limits {lane 8.0 tracker 10.0}
set phy_ports {lane {^phy_data(\[[0-9]+\])?$} tracker {^phy_data_[0-9]+(\[[0-9]+\])?$}}
set memory_masters {fakeram_256x128 fakeregfile_64x64}
set lane_master lane
set classes {{PHY inputs} {memory pins} {lane bus} {scan hops} other}

foreach {level file} $databases {
  if {![file readable $file]} {
    stop "cannot run: missing $file"
  }
}

proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins where the chain through INST ends, each as {class label}
proc chain_ends {inst depth} {
  global ends memory_masters lane_master
  set name [$inst getName]
  if {[dict exists $ends $name]} {
    return [dict get $ends $name]
  }
  if {$depth > 100} {
    stop "a chain of more than 100 hold buffers at $name"
  }
  set net [output_net $inst]
  set found {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend found {*}[chain_ends $load [expr {$depth + 1}]]
        continue
      }
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      regsub {\[[0-9]+\]$} $pin {} bus
      regsub {(x[0-9p]+[a-z]*)?_ASAP7_75t_(SL|L|R)$} $master {} family
      if {$master in $memory_masters} {
        lappend found [list {memory pins} "$master $bus"]
      } elseif {$master eq $lane_master} {
        lappend found [list {lane bus} "lane $bus"]
      } elseif {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list {scan hops} "$family SI"]
      } else {
        lappend found [list other "$family $bus"]
      }
    }
    foreach bterm [$net getBTerms] {
      regsub {\[[0-9]+\]$} [$bterm getName] {} bus
      lappend found [list other "port $bus"]
    }
  }
  if {![llength $found]} {
    set found [list {other unconnected}]
  }
  set found [lsort -unique $found]
  dict set ends $name $found
  return $found
}

# Port at the start of the chain through INST, or ""
proc chain_start {inst depth} {
  if {$depth > 100} {
    stop "a chain of more than 100 hold buffers at [$inst getName]"
  }
  set net [input_net $inst]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[is_hold [$iterm getInst]]} {
        return [chain_start [$iterm getInst] [expr {$depth + 1}]]
      }
      return ""
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

set figures [dict create]
foreach {level file} $databases {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$file holds no block"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    stop "$file holds the block [$block getName], not $level"
  }
  set dbu [$block getDbUnitsPerMicron]

  # Cell area and hold buffers, by level_figures.tcl's rules
  set standard_area 0.0
  set unplaced {}
  set holds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|TAPCELL|DECAP)} $name]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$inst getName]
    }
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set standard_area [expr {$standard_area + $area}]
    if {[is_hold $inst]} {
      if {![regexp {^(BUF|HB)} $name]} {
        stop "[$inst getName] in $file is named like a hold buffer but is a $name"
      }
      lappend holds [list $inst $area]
    }
  }
  if {$standard_area == 0.0} {
    stop "no standard cell in $file"
  }
  if {[llength $unplaced]} {
    stop "[llength $unplaced] cells of $file are not placed, first [lindex $unplaced 0]"
  }

  # Classes: PHY inputs by the chain's start, else the first class in the list that one of its ends has
  set ends [dict create]
  set tally [dict create]
  foreach class $classes {
    dict set tally $class {count 0 area 0.0 mixed 0 pins {}}
  }
  foreach hold $holds {
    lassign $hold inst area
    set found [chain_ends $inst 0]
    set start [chain_start $inst 0]
    set reached [lsort -unique [lmap end $found {lindex $end 0}]]
    if {$start ne "" && [regexp [dict get $phy_ports $level] $start]} {
      set class {PHY inputs}
      set labels [lsort -unique [lmap end $found {lindex $end 1}]]
      set mixed 0
    } else {
      foreach class [lrange $classes 1 end] {
        if {$class in $reached} break
      }
      set labels [lsort -unique [lmap end [lsearch -all -inline -index 0 $found $class] {lindex $end 1}]]
      set mixed [expr {[llength $reached] > 1}]
    }
    set entry [dict get $tally $class]
    dict incr entry count
    dict set entry area [expr {[dict get $entry area] + $area}]
    dict incr entry mixed $mixed
    set pins [dict get $entry pins]
    foreach label $labels {
      dict incr pins $label
    }
    dict set entry pins $pins
    dict set tally $class $entry
  }
  set total [llength $holds]
  set hold_area [tcl::mathop::+ 0.0 {*}[lmap hold $holds {lindex $hold 1}]]
  dict set figures $level [dict create file $file total $total area $hold_area standard $standard_area tally $tally]
  odb::dbDatabase_destroy $database
}

# Simple table of reStructuredText
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list $rule] $rows] {
    if {$row eq $rule} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# A count or an area with its thousands grouped
proc grouped {number {digits 0}} {
  set text [format %.${digits}f $number]
  while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
  return $text
}

set lane_run [dict get $runs lane]
set lines {}
lappend lines ".. Generated by scripts/hold_buffers.tcl from run $run, the top of commit $commit, and the lanes of run\
  $lane_run; do not edit."
lappend lines ""
set title "Hold buffers, runs $lane_run and $run"
lappend lines $title [string repeat = [string length $title]] ""
lappend lines [join {
  "The hold buffers are the instances named hold<N>, which repair_timing inserts for hold and no other step of the"
  "flow writes. They are counted as scripts/level_figures.tcl counts them, so the totals are its figures: fill, tap"
  "and decap cells are left out, and the share is of the level's own standard-cell area, macros (the memories and,"
  "at the top, the lanes) aside. Hold buffers in series form a chain, and every buffer of a chain takes the chain's"
  "class:"
} "\n"]
lappend lines ""
lappend lines [table {Class "The chain"} {
  {{PHY inputs} {starts at a PHY port (phy_data_k at the top, phy_data in the lane)}}
  {{memory pins} {ends at a pin of an SRAM or a register file}}
  {{lane bus} {ends at an input pin of a lane instance (top only)}}
  {{scan hops} {ends at the SI pin of a scan flip-flop}}
  {other {ends at any other pin or at an output port}}
}]
lappend lines ""
lappend lines [join {
  "Where two classes apply, the first in this table wins, so a PHY input is told by its start wherever it ends."
  "A chain can branch and end at several pins, and then the highest class among its ends wins (a chain that"
  "feeds both a scan input and an inverter is a scan hop). A chain ends at the first cell that is no hold buffer,"
  "so a chain into a port buffer or a repair buffer is classed by that buffer's input, whatever the buffer drives."
  "No figure involves the memories' timing views."
} "\n"]

lappend lines "" "Levels" "------" ""
set rows {}
set failed 0
foreach level {lane tracker} {
  set figure [dict get $figures $level]
  set total [dict get $figure total]
  set area [dict get $figure area]
  set standard [dict get $figure standard]
  set share [expr {100.0 * $area / $standard}]
  set limit [dict get $limits $level]
  set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend rows [list $level [dict get $runs $level] [grouped $total] [grouped $area 2] [grouped $standard 1] \
    [format %.2f $share] "under [format %.0f $limit]" $verdict]
  puts [format "hold_buffers: %s (%s) %d buffers, %.2f um2, %.2f%% of %.1f um2 (under %.0f%%) %s" $level \
    [dict get $runs $level] $total $area $share $standard $limit $verdict]
}
lappend lines [table {Level Run Buffers "Area (um2)" "Cell area (um2)" "Share (%)" "Target (%)" Verdict} $rows]

lappend lines "" "Classes" "-------" ""
lappend lines [join {
  "Ends lists the pins at the ends of each class's chains with the number of buffers that reach each, most first;"
  "a buffer that reaches several pins is counted under each. Several classes counts the buffers whose chain also"
  "ends at a pin of a class below their own."
} "\n"]
lappend lines ""
set rows {}
foreach level {lane tracker} {
  set figure [dict get $figures $level]
  set tally [dict get $figure tally]
  foreach class $classes {
    if {$level eq "lane" && $class eq "lane bus"} continue
    set entry [dict get $tally $class]
    set pins [lsort -stride 2 -index 1 -integer -decreasing [dict get $entry pins]]
    set shown [lmap {pin count} [lrange $pins 0 7] {format "%s %s" $pin [grouped $count]}]
    if {[llength $pins] > 8} {
      lappend shown "[expr {[llength $pins] / 2 - 4}] more"
    }
    lappend rows [list $level $class [grouped [dict get $entry count]] [grouped [dict get $entry area] 2] \
      [format %.2f [expr {100.0 * [dict get $entry area] / [dict get $figure standard]}]] \
      [expr {$class eq "PHY inputs" ? "-" : [grouped [dict get $entry mixed]]}] \
      [expr {[llength $shown] ? [join $shown ", "] : "none"}]]
    puts [format "hold_buffers: %s %-12s %6d buffers, %.2f um2" $level $class [dict get $entry count] \
      [dict get $entry area]]
  }
  set counted [tcl::mathop::+ {*}[lmap class $classes {dict get $tally $class count}]]
  if {$counted != [dict get $figure total]} {
    stop "$counted of [dict get $figure total] hold buffers of $level classed"
  }
}
lappend lines [table {Level Class Buffers "Area (um2)" "Share (%)" "Several classes" Ends} $rows]

file mkdir $out
set stream [open $out/hold_buffers.rst w]
puts $stream [join $lines "\n"]
close $stream
puts "hold_buffers: written to $out/hold_buffers.rst"
if {$failed} {
  puts "hold_buffers: $failed of 2 levels at or above their share"
  exit 1
}
