# Scheduled clock offsets of the top against the constraints' table, from flat timing's functional sessions
# usage: [FLAT_OUT=build/reports/flat] [OFFSET_OUT=build/reports/offsets] [CONSTRAINTS=constraints] [RUN_NAME=...]
#   [RUN_COMMIT=...] [LANE_RUN_NAME=...] tclsh scripts/offset_report.tcl
# A pin that misses its intent is marked MISS, and the script exits 1 once the report is written. It stops with
# ERROR and exits 1 when it cannot judge.

proc stop {text} {
  puts stderr "ERROR offset_report: $text"
  exit 1
}

cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flat [setting FLAT_OUT build/reports/flat]
set out [setting OFFSET_OUT build/reports/offsets]
set sdc [setting CONSTRAINTS constraints]/tracker_func.sdc
set run [setting RUN_NAME unnamed]
if {[catch {exec git rev-parse --short HEAD} head]} {
  set head unknown
} elseif {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
  append head " with local changes"
}
set commit [setting RUN_COMMIT $head]
set lane_run [setting LANE_RUN_NAME ""]

# Specification, Scheduled offsets: tolerance at SS and the largest offset (ps)
set tolerance 15.0
set limit 120.0

# Scheduled pins by row of the constraints' table. Bits 31:29 of the sequence word are constant, so synthesis
# keeps 29 of its write-data registers.
set memory_rows {
  {clk of the four reassembly SRAMs} {
    g_stream[0].u_reassembly.u_sram.u_macro/clk
    g_stream[1].u_reassembly.u_sram.u_macro/clk
    g_stream[2].u_reassembly.u_sram.u_macro/clk
    g_stream[3].u_reassembly.u_sram.u_macro/clk
  }
  {rclk and wclk of both register files} {
    u_state_pipeline.u_credit_state.u_macro/rclk
    u_state_pipeline.u_credit_state.u_macro/wclk
    u_state_pipeline.u_sequence_state.u_macro/rclk
    u_state_pipeline.u_sequence_state.u_macro/wclk
  }
}
set register_row {state pipeline write-data registers}
set register_words {u_state_pipeline.write_credit 32 u_state_pipeline.write_sequence 29}

# Intents from the table in the functional constraints
if {![file readable $sdc]} {
  stop "cannot run: missing $sdc"
}
set stream [open $sdc]
set intents [dict create]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^#\s*\|\s*([^|]*?)\s*\|\s*([-+]?[0-9]+)\s*\|} $line -> label value]} {
    dict set intents $label [expr {int($value)}]
  }
}
close $stream
foreach row [concat [dict keys $memory_rows] [list $register_row]] {
  if {![dict exists $intents $row]} {
    stop "no row '$row' with an offset in the table of $sdc"
  }
}

# Pins and arrivals of each corner
if {[catch {open $flat/summary.txt} stream]} {
  stop "cannot run: no flat timing summary in $flat"
}
set summary [read $stream]
close $stream
if {![regexp -line {^Targets: } $summary]} {
  stop "the flat timing summary in $flat is not complete"
}
set figures [dict create]
set means [dict create]
foreach corner {SS FF} {
  set file $flat/func_$corner/figures.txt
  if {![file readable $file]} {
    stop "cannot run: missing $file"
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {[lindex $lines end] ne "done"} {
    stop "the session of $file did not finish"
  }
  foreach line $lines {
    set record [split $line "\t"]
    set kind [lindex $record 0]
    if {$kind ni {offset register}} continue
    set numbers [lrange $record 2 [expr {$kind eq "offset" ? 5 : 4}]]
    if {[llength $record] != ($kind eq "offset" ? 6 : 5) || [llength [lsearch -all -not -regexp $numbers \
          {^-?[0-9]+(\.[0-9]+)?$}]]} {
      stop "unparsed line in $file: '$line'"
    }
    lassign $record kind pin arrival mean offset intent
    if {[dict exists $means $corner] && [dict get $means $corner] != $mean} {
      stop "two mean arrivals in $file: [dict get $means $corner] and $mean ps"
    }
    dict set means $corner $mean
    if {$kind eq "register"} {
      if {![regexp {^(.*)\[([0-9]+)\][^/]*/[^/]+$} $pin -> word bit]} {
        stop "cannot read the register of $pin in $file"
      }
      set pin "$word\[$bit\]"
    }
    if {[dict exists $figures $pin $corner]} {
      stop "$pin appears twice in $file"
    }
    dict set figures $pin $corner [list $offset $arrival $intent]
  }
}

# Pins in table order, each found at both corners
set pins {}
dict for {row names} $memory_rows {
  foreach name $names {
    lappend pins [list $row $name estimate]
  }
}
dict for {word width} $register_words {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins [list $register_row "$word\[$bit\]" ""]
  }
}
set expected [lmap pin $pins {lindex $pin 1}]
dict for {pin corners} $figures {
  if {$pin ni $expected} {
    stop "$pin has a scheduled offset in $flat but no row of the table"
  }
}
foreach pin $pins {
  lassign $pin row name
  foreach corner {SS FF} {
    if {![dict exists $figures $name $corner]} {
      stop "cannot find the clock pin of $name at $corner in $flat/func_$corner/figures.txt"
    }
    set intent [lindex [dict get $figures $name $corner] 2]
    if {$intent ne "" && $intent != [dict get $intents $row]} {
      stop "flat timing took $intent ps as the intent of $name, the table of $sdc [dict get $intents $row] ps"
    }
  }
}

# Verdicts
set results {}
foreach pin $pins {
  lassign $pin row name estimate
  set intent [dict get $intents $row]
  set ss [lindex [dict get $figures $name SS] 0]
  set ff [lindex [dict get $figures $name FF] 0]
  set pass [expr {abs($ss - $intent) <= $tolerance && abs($ss) <= $limit}]
  lappend results [list $row $name $intent $ss $ff [expr {$pass ? "PASS" : "MISS"}] $estimate]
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
  foreach row [concat [list $header $rule] $rows] {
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

proc signed {value} {
  return [format %+.1f $value]
}

# Words of TEXT in lines of at most 115 characters
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 115} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

set misses [llength [lsearch -all -index 5 $results MISS]]
set lanes [expr {$lane_run eq "" ? "" : " on the lanes of run $lane_run"}]
set lines {}
lappend lines ".. Generated by scripts/offset_report.tcl from run $run, the top of commit $commit$lanes; do not edit."
lappend lines ""
set title "Scheduled clock offsets, run $run"
lappend lines $title [string repeat = [string length $title]] ""

lappend lines [paragraph "We measure the offset of each scheduled clock pin of the top as its late core_clk arrival less\
  the mean late arrival at the top's own flip-flops ([format %.1f [dict get $means SS]] ps at SS,\
  [format %.1f [dict get $means FF]] ps at FF), in the functional mode with propagated clocks, flat over the routed\
  netlists and SPEF of both levels (scripts/flat_timing.sh). A negative offset is early. The intents are those of\
  the table of scheduled offsets in $sdc. A pin passes when its SS offset is within [format %.0f $tolerance] ps of\
  its intent and no larger than [format %.0f $limit] ps. The FF offset is given without a verdict.\
  [llength $results] pins were measured, [expr {[llength $results] - $misses}] pass and $misses miss."]
lappend lines ""
lappend lines [paragraph "The memories have typical-only Liberty views, read at SS and FF with a 10% derate, so every\
  offset at a memory clock pin is an estimate. The write-data registers' offsets involve standard cells only. The\
  specification lets these registers run up to 60 ps late where placed timing needs it, and the constraints hold\
  them at 0 ps, which is the intent judged here."]

lappend lines "" "By row of the table" "-------------------" ""
set summary {}
foreach row [concat [dict keys $memory_rows] [list $register_row]] {
  set group [lsearch -all -inline -index 0 $results $row]
  set ss [lsort -real [lmap result $group {lindex $result 3}]]
  set ff [lsort -real [lmap result $group {lindex $result 4}]]
  set label $row
  if {[lindex $group 0 6] eq "estimate"} {
    append label " (estimate)"
  }
  lappend summary [list $label [llength $group] [dict get $intents $row] \
    "[signed [lindex $ss 0]] to [signed [lindex $ss end]]" "[signed [lindex $ff 0]] to [signed [lindex $ff end]]" \
    "[llength [lsearch -all -index 5 $group PASS]] of [llength $group]"]
}
lappend lines [table {"Clock pins" Pins "Intent (ps)" "SS (ps)" "FF (ps)" Pass} $summary]

lappend lines "" "By pin" "------" ""
set rows {}
foreach result $results {
  lassign $result row name intent ss ff verdict estimate
  if {$estimate ne ""} {
    set name "$name (estimate)"
  }
  lappend rows [list $name $intent [signed $ss] [signed $ff] $verdict]
}
lappend lines [table {Pin "Intent (ps)" "SS (ps)" "FF (ps)" Verdict} $rows]

file mkdir $out
set stream [open $out/offsets.rst w]
puts $stream [join $lines "\n"]
close $stream
puts "offset_report: [llength $results] pins, $misses miss, written to $out/offsets.rst"
if {$misses} {
  exit 1
}
