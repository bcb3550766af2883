# On-chip variation in a block's timing model
#
# write_timing_model leaves the SDC's derates out of the setup and hold values at the input pins, and the top's
# derates apply to the model's delay arcs only, never to its check values. The lane's views were therefore kinder
# than flat timing at every input: on run L6's routed lane at FF, scan_in[9] into u_fifo.read_data[124] needs
# 94.7 ps of hold at the pin with the 5% derates and 86.9 ps without, and the view gave 78.8 ps (without the
# 8 ps uncertainty, which the top adds). Flat timing of T12 read -8.0 ps at that pin where sign-off at the top saw
# none. Here each check value of the written model gets the difference that the derates make to the worst path
# from its pin, measured in this session: the slack without derates less the slack with them, for a plain input
# delay at the pin, each data edge and each clock of the model apart.
#
# usage: view_derate_apply LIBERTY_FILE (after write_timing_model, in the session that wrote it)

proc view_derate_error {message} {
  utl::error FLW 950 $message
}

# {pin clock check edge} -> seconds of slack for the worst path from the pin, or nothing where no path is timed
proc view_derate_slacks {arcs} {
  set slacks [dict create]
  foreach arc $arcs {
    lassign $arc pin clock check edge
    set port [get_ports $pin]
    set side [expr {$check eq "hold" ? "min" : "max"}]
    set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      dict set slacks $arc [[lindex $paths 0] slack]
    }
  }
  return $slacks
}

proc view_derate_apply {liberty} {
  # Check arcs of the model: {pin related check edge}
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set arcs {}
  set pin ""
  set related ""
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set check ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set check [expr {[regexp {^(setup|hold)_(rising|falling)$} $type -> kind] ? $kind : ""}]
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      lappend arcs [list $pin $related $check $edge]
    }
  }
  if {![llength $arcs]} {
    view_derate_error "no setup or hold value in $liberty"
  }
  if {![llength [lsearch -all -index 2 $arcs hold]] || ![llength [lsearch -all -index 2 $arcs setup]]} {
    view_derate_error "$liberty has no hold or no setup value"
  }

  # The clock whose source is each related pin
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_name $clock]
    }
  }

  # A plain input delay at every pin with checks, far enough out that its paths are the worst of the pin's
  set timed {}
  foreach arc $arcs {
    lassign $arc pin related
    if {![dict exists $clock_of $related]} {
      view_derate_error "related pin $related of $pin has no clock"
    }
    set clock [dict get $clock_of $related]
    if {[lsearch -exact $timed "$pin $clock"] < 0} {
      lappend timed "$pin $clock"
      set_input_delay -clock $clock -add_delay -min -1000 [get_ports $pin]
      set_input_delay -clock $clock -add_delay -max 1000 [get_ports $pin]
    }
  }
  set measured [lmap arc $arcs { lreplace $arc 1 1 [dict get $clock_of [lindex $arc 1]] }]

  set derated [view_derate_slacks $measured]
  foreach type {cell_delay net_delay} {
    set_timing_derate -early -$type 1.0
    set_timing_derate -late -$type 1.0
  }
  set plain [view_derate_slacks $measured]

  # The difference for each arc, in the model's ps
  set deltas [dict create]
  set missing 0
  foreach arc $arcs measure $measured {
    if {![dict exists $derated $measure] || ![dict exists $plain $measure]} {
      incr missing
      continue
    }
    dict set deltas $arc [expr {([dict get $plain $measure] - [dict get $derated $measure]) * 1e12}]
  }

  if {$missing} {
    view_derate_error "$missing check values of $liberty have no timed path from their pin"
  }

  # The values rewritten, one constraint at a time
  set output {}
  set pin ""
  set related ""
  set check ""
  set pending ""
  set changed 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set check ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set check [expr {[regexp {^(setup|hold)_(rising|falling)$} $type -> kind] ? $kind : ""}]
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      set pending [list $pin $related $check $edge]
    } elseif {$pending ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
      if {[dict exists $deltas $pending]} {
        set delta [dict get $deltas $pending]
        set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $delta}] }] ", "]
        set line "$head$numbers$tail"
        incr changed
      }
      set pending ""
    }
    lappend output $line
  }
  set stream [open $liberty w]
  puts -nonewline $stream [join $output "\n"]
  close $stream

  set hold [lmap {arc delta} $deltas { expr {[lindex $arc 2] eq "hold" ? $delta : [continue]} }]
  set setup [lmap {arc delta} $deltas { expr {[lindex $arc 2] eq "setup" ? $delta : [continue]} }]
  puts [format "View derate: %d of %d check values changed; hold %+.1f to %+.1f ps, setup %+.1f to %+.1f ps" \
    $changed [llength $arcs] [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::max {*}$hold] \
    [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::max {*}$setup]]
}
