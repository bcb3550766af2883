# Flat timing of the tracker across its hierarchy: one mode at one corner in one OpenSTA session, or the summary
# of all sessions
# usage: scripts/flat_timing.sh runs it from the project root as 'sta -no_init -exit scripts/flat_timing.tcl', with
#   STEP=session and MODE, CORNER, LIBS, TOP_NETLIST, TOP_SPEF, LANE_NETLIST, LANE_SPEF, JOINED_SPEF, TOP_SDC,
#   LANE_SDC, SESSION_DIR, LANE_COUNT, OFFSET_INTENT_PS and PATH_COUNT in the environment, or
#   STEP=summary and OUT_DIR, MODES, CORNERS.
#
# The join step (STEP=join, with TOP_NETLIST, TOP_SPEF, LANE_SPEF, JOINED_SPEF and LANE_COUNT) writes one parasitic
# network for each net that reaches a lane pin, the top's wires and the lane's joined (see below).
#
# A session reads the standard-cell and memory Liberty of the corner, the top's netlist with the lane's netlist
# under every lane instance, the top's SPEF, the lane's SPEF under each lane instance (read_spef -path) and the
# joined nets, and the top's constraints of the mode after 'set clock_tree_built 1', so clocks are propagated.
# The lane's own path exceptions (constraints/lane_MODE.sdc), which the top's constraints do not carry, are
# applied to each lane instance with the lane's clocks renamed to the top clocks that reach its pins.
#
# A session writes to SESSION_DIR the text reports and figures.txt, one tab-separated record a line:
#   annotation  NETS  PARTLY_ANNOTATED_AT_LANE_PINS  UNLOADED_WITHOUT_PARASITICS
#   slack  setup|hold  WORST_PS  TNS_PS  VIOLATING_ENDPOINTS
#   boundary  setup|hold  SLACK_PS  CROSSING  STARTPOINT  ENDPOINT
#   clock  NAME  SINKS  BALANCED  INSERTION_MAX_PS  INSERTION_MIN_PS  LATE_SPREAD_PS  OCV_SPREAD_PS  SKEW_PS
#          SKEW_TARGET  INSERTION_TARGET
#   offset  PIN  ARRIVAL_PS  MEAN_PS  OFFSET_PS  INTENT_PS
#   register  PIN  ARRIVAL_PS  MEAN_PS  OFFSET_PS
#   exceptions  COUNT
#   done
# and exits 2 when it cannot judge: a missing input, a lane not linked as a netlist, an unannotated driver or one
# partly annotated other than at a lane pin, a clock without sinks, a sink it cannot classify, an exception of the
# lane's constraints that matches nothing. The summary reads every session's records, stops (status 2) on a missing
# session, a record it cannot parse or a session without its last record, writes OUT_DIR/summary.txt and exits 1
# when a target is missed.

proc stop {text} {
  puts "ERROR flat_timing: $text"
  exit 2
}

# ---------------------------------------------------------------------------------------------------------------
# Summary of all sessions

# Tolerance of a scheduled offset at SS and the largest offset, ps (specification, Scheduled offsets)
set offset_tolerance 15.0
set offset_limit 120.0

proc read_records {file} {
  # Number of fields of each record, and which of them are numbers
  set layout {
    annotation {4 {1 2 3}}
    slack      {5 {2 3 4}}
    boundary   {6 {}}
    clock      {11 {2 3 4 5 6 7}}
    offset     {6 {2 3 4 5}}
    register   {5 {2 3 4}}
    exceptions {2 {1}}
    done       {1 {}}
  }
  if {![file readable $file]} {
    stop "no figures in $file"
  }
  set stream [open $file]
  set records {}
  foreach line [split [string trimright [read $stream] "\n"] "\n"] {
    set record [split $line "\t"]
    set kind [lindex $record 0]
    if {![dict exists $layout $kind] || [llength $record] != [lindex [dict get $layout $kind] 0]} {
      close $stream
      stop "unparsed line in $file: '$line'"
    }
    foreach index [lindex [dict get $layout $kind] 1] {
      if {![string is double -strict [lindex $record $index]]} {
        close $stream
        stop "unparsed line in $file: '$line'"
      }
    }
    lappend records $record
  }
  close $stream
  if {[lindex $records end 0] ne "done"} {
    stop "the session of $file did not finish"
  }
  return $records
}

proc summary {} {
  global offset_tolerance offset_limit
  foreach name {OUT_DIR MODES CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
  set out $::env(OUT_DIR)
  set sessions {}
  foreach mode $::env(MODES) {
    foreach corner $::env(CORNERS) {
      lappend sessions [list $mode $corner [read_records $out/${mode}_$corner/figures.txt]]
    }
  }
  set pass 0
  set fail 0
  set lines {}
  lappend lines "Flat timing of the tracker across its hierarchy"
  foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
    if {[info exists ::env($name)]} {
      lappend lines [format "  %-13s %s" $name $::env($name)]
    }
  }
  lappend lines "Figures that involve the memories (their offsets, paths to or from their pins) rest on their"
  lappend lines "typical-only Liberty with a 10% derate and are estimates."

  lappend lines "" "Slack (ps): worst slack, total negative slack, violating endpoints; a negative worst slack fails"
  lappend lines [format "%-6s %-6s %10s %12s %6s %-7s %10s %12s %6s %s" mode corner setup_wns setup_tns count verdict \
    hold_wns hold_tns count verdict]
  foreach session $sessions {
    lassign $session mode corner records
    set row [list $mode $corner]
    foreach check {setup hold} {
      set record [lsearch -inline -index 1 [lsearch -all -inline -index 0 $records slack] $check]
      if {$record eq ""} {
        stop "no $check slack in the session of $mode at $corner"
      }
      if {[lindex $record 2] >= 0} {
        set verdict PASS
        incr pass
      } else {
        set verdict FAIL
        incr fail
      }
      lappend row {*}[lrange $record 2 4] $verdict
    }
    lappend lines [format "%-6s %-6s %10s %12s %6s %-7s %10s %12s %6s %s" {*}$row]
  }

  lappend lines "" "Worst path through a lane pin (ps), per check; full lists in MODE_CORNER/boundary_CHECK.txt"
  foreach session $sessions {
    lassign $session mode corner records
    foreach record [lsearch -all -inline -index 0 $records boundary] {
      lassign $record kind check slack crossing start end
      lappend lines [format "%-6s %-6s %-6s %8s  %-16s %s -> %s" $mode $corner $check $slack $crossing $start $end]
    }
  }

  lappend lines "" "Clocks (ps): sinks, balanced sinks (flip-flops of both levels), insertion delay to any sink, the"
  lappend lines "spread of late arrivals over balanced sinks, the latest late less the earliest early arrival, and the"
  lappend lines "judged skew: with OCV (the constraints' derates) and common-path pessimism removed, over pairs of"
  lappend lines "balanced sinks (MODE_CORNER/clocks.txt names the worst pair)"
  lappend lines [format "%-6s %-6s %-12s %7s %7s %9s %6s %6s %8s %6s %6s  %s" mode corner clock sinks balanced \
    insertion target late ocv skew target verdict]
  foreach session $sessions {
    lassign $session mode corner records
    foreach record [lsearch -all -inline -index 0 $records clock] {
      lassign $record kind clock sinks balanced insertion insertion_min spread spread_ocv skew skew_target \
        insertion_target
      if {$skew_target eq "-"} {
        set verdict "no target"
      } elseif {![string is double -strict $skew] || ![string is double -strict $skew_target] || \
                  ![string is double -strict $insertion_target]} {
        stop "unparsed clock record of $mode at $corner: '[join $record { }]'"
      } elseif {$skew <= $skew_target && $insertion <= $insertion_target} {
        set verdict PASS
        incr pass
      } else {
        set verdict FAIL
        incr fail
      }
      lappend lines [format "%-6s %-6s %-12s %7d %7d %9.1f %6s %6.1f %8.1f %6s %6s  %s" $mode $corner $clock $sinks \
        $balanced $insertion $insertion_target $spread $spread_ocv $skew $skew_target $verdict]
    }
  }

  lappend lines "" "Scheduled offsets of the memory clock pins (ps): late arrival less the mean late arrival at the top's"
  lappend lines "own flip-flops. At SS each is held to within $offset_tolerance ps of intent and to at most $offset_limit ps; FF is"
  lappend lines "reported. These are estimates (typical-only memory views)."
  set offsets {}
  foreach session $sessions {
    lassign $session mode corner records
    foreach record [lsearch -all -inline -index 0 $records offset] {
      lassign $record kind pin arrival mean offset intent
      dict set offsets $pin $corner [list $offset $intent]
    }
  }
  if {[dict size $offsets]} {
    lappend lines [format "%-58s %7s %8s %8s  %s" pin intent SS FF verdict]
    dict for {pin corners} $offsets {
      set intent [lindex [dict values $corners] 0 1]
      set row {}
      foreach corner {SS FF} {
        lappend row [expr {[dict exists $corners $corner] ? [lindex [dict get $corners $corner] 0] : "-"}]
      }
      if {![dict exists $corners SS]} {
        set verdict "no SS figure"
      } else {
        set achieved [lindex [dict get $corners SS] 0]
        if {abs($achieved - $intent) <= $offset_tolerance && abs($achieved) <= $offset_limit && abs($intent) <= $offset_limit} {
          set verdict PASS
          incr pass
        } else {
          set verdict FAIL
          incr fail
        }
      }
      lappend lines [format "%-58s %7s %8s %8s  %s" $pin $intent {*}$row $verdict]
    }
  } else {
    lappend lines "none: no functional-mode session ran"
  }

  lappend lines "" "Sessions: nets; drivers partly annotated at a lane pin (nets the join missed, their far-side wires"
  lappend lines "without parasitics); drivers without loads or parasitics; lane exceptions applied"
  foreach session $sessions {
    lassign $session mode corner records
    set annotation [lsearch -inline -index 0 $records annotation]
    set exceptions [lsearch -inline -index 0 $records exceptions]
    lappend lines [format "%-6s %-6s nets %7s  partly annotated at lane pins %5s  unloaded %4s  lane exceptions %4s" \
      $mode $corner {*}[lrange $annotation 1 3] [lindex $exceptions 1]]
  }
  lappend lines "" "Warnings of the sessions, by message number, with the first of each"
  foreach session $sessions {
    lassign $session mode corner records
    set log $out/${mode}_$corner/session.log
    if {![file readable $log]} {
      stop "no log of the session $mode at $corner"
    }
    set stream [open $log]
    set warnings {}
    set lost 0
    set first_lost ""
    foreach line [split [read $stream] "\n"] {
      # A SPEF node that OpenSTA cannot place on its net loses its parasitics, so the figures cannot stand
      if {[regexp {^Warning \d+: (.*\.spef line \d+, .*(not connected to net|not found).*)$} $line -> text]} {
        if {!$lost} {
          set first_lost $text
        }
        incr lost
      }
      if {[regexp {^Warning (\d+): (.*)$} $line -> number text]} {
        if {![dict exists $warnings $number]} {
          dict set warnings $number [list 0 $text]
        }
        dict set warnings $number [list [expr {[lindex [dict get $warnings $number] 0] + 1}] \
          [lindex [dict get $warnings $number] 1]]
      }
    }
    close $stream
    if {$lost} {
      stop "$mode at $corner: $lost SPEF nodes are not on their nets, the first: $first_lost"
    }
    if {![dict size $warnings]} {
      lappend lines [format "%-6s %-6s none" $mode $corner]
    }
    dict for {number entry} $warnings {
      lappend lines [format "%-6s %-6s %5d x %4d  %s" $mode $corner [lindex $entry 0] $number [lindex $entry 1]]
    }
  }
  lappend lines "" "Targets: $pass PASS, $fail FAIL"
  set text [join $lines "\n"]
  set stream [open $out/summary.txt w]
  puts $stream $text
  close $stream
  puts $text
  return $fail
}


# ---------------------------------------------------------------------------------------------------------------
# Nets through lane pins, joined across the hierarchy
#
# OpenSTA keeps one parasitic network a net and does not join the top's network of a net that reaches a lane pin
# with the lane's network of the port behind it. This step writes one network for each such net, named by the
# top's net: the top's wires and the lane's wires of every lane instance it reaches, joined at a node for each
# lane pin. Lane objects take the instance's path, name-map indices are written out, and coupling capacitance of
# these nets is taken to ground. A session reads the result after the top's and the lanes' SPEF.

# Reads a SPEF. Returns {units names nets}: the unit lines, the name map, and the nets that KEEP accepts, each as
# {name cap conns caps ress} with the lines of its sections as read.
proc spef_read {file keep} {
  set stream [open $file]
  set units {}
  set names [dict create]
  set nets {}
  set section header
  while {[gets $stream line] >= 0} {
    set line [regexp -all -inline {\S+} $line]
    if {![llength $line] || [string match //* [lindex $line 0]]} continue
    switch -glob -- [join [lrange $line 0 1] " "] {
      {\*[TCRL]_UNIT *} {
        lappend units [join $line " "]
        continue
      }
      {\*DIVIDER *} - {\*DELIMITER *} {
        if {[join $line " "] ni {{*DIVIDER /} {*DELIMITER :}}} {
          stop "$file has '[join $line " "]'; the join reads / and : only"
        }
        continue
      }
      {\*NAME_MAP} {
        set section names
        continue
      }
      {\*PORTS} - {\*POWER_NETS} - {\*GROUND_NETS} {
        set section other
        continue
      }
      {\*D_NET *} {
        set section conn
        set net [list [lindex $line 1] [lindex $line 2]]
        set conns {}
        set caps {}
        set ress {}
        continue
      }
      {\*CONN} {
        set section conn
        continue
      }
      {\*CAP} {
        set section cap
        continue
      }
      {\*RES} {
        set section res
        continue
      }
      {\*INDUC} {
        set section other
        continue
      }
      {\*END} {
        lappend net $conns $caps $ress
        if {[{*}$keep $net $names]} {
          lappend nets $net
        }
        set section other
        continue
      }
    }
    switch $section {
      names {
        dict set names [lindex $line 0] [lindex $line 1]
      }
      conn {
        lappend conns $line
      }
      cap {
        lappend caps $line
      }
      res {
        lappend ress $line
      }
    }
  }
  close $stream
  return [list $units $names $nets]
}

# A name or node with its name-map index written out
proc spef_name {names token} {
  set colon [string first : $token]
  set head [expr {$colon < 0 ? $token : [string range $token 0 $colon-1]}]
  set tail [expr {$colon < 0 ? "" : [string range $token $colon end]}]
  if {[string index $head 0] eq "*" && [dict exists $names $head]} {
    set head [dict get $names $head]
  }
  return $head$tail
}

proc spef_reaches_lane {lanes net names} {
  foreach conn [lindex $net 2] {
    if {[lindex $conn 0] eq "*I" && [lindex [split [spef_name $names [lindex $conn 1]] :] 0] in $lanes} {
      return 1
    }
  }
  return 0
}

proc spef_is_port_net {net names} {
  foreach conn [lindex $net 2] {
    if {[lindex $conn 0] eq "*P"} {
      return 1
    }
  }
  return 0
}

proc join_spef {top_file lane_file lanes out_file} {
  lassign [spef_read $top_file [list spef_reaches_lane $lanes]] top_units top_names top_nets
  lassign [spef_read $lane_file spef_is_port_net] lane_units lane_names lane_nets
  if {$top_units ne $lane_units} {
    stop "the top's and the lane's SPEF have different units"
  }
  # The lane's port nets by port, with the port's node as the lane's SPEF writes it. Ports are matched without
  # escapes, which SPEF writers place differently in pin and port names.
  set port_nets [dict create]
  foreach net $lane_nets {
    foreach conn [lindex $net 2] {
      if {[lindex $conn 0] eq "*P"} {
        set port [spef_name $lane_names [lindex $conn 1]]
        dict set port_nets [string map {\\ {}} $port] [list $net $port]
      }
    }
  }
  set stream [open $out_file w]
  puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"tracker\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\""
  puts $stream "*VERSION \"1\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :"
  puts $stream "*BUS_DELIMITER \[\]\n[join $top_units \n]\n"
  set joined 0
  set fragments 0
  foreach net $top_nets {
    lassign $net top_name top_cap top_conns top_caps top_ress
    set name [spef_name $top_names $top_name]
    set total $top_cap
    set conns {}
    set caps {}
    set ress {}
    # Top side: lane pins become junction nodes
    set junctions [dict create]
    set rename [dict create]
    foreach conn $top_conns {
      set node [spef_name $top_names [lindex $conn 1]]
      lassign [split $node :] instance pin
      if {[lindex $conn 0] eq "*I" && $instance in $lanes} {
        set junction $name:[expr {900000000 + [dict size $junctions]}]
        dict set junctions $node [list $instance $pin $junction]
        dict set rename $node $junction
      } else {
        lappend conns [list [lindex $conn 0] $node [lindex $conn 2]]
      }
    }
    # The net's own pin nodes, lane pins among them, decide which end of a coupling capacitance is this net's
    set top_nodes {}
    foreach conn $top_conns {
      lappend top_nodes [spef_name $top_names [lindex $conn 1]]
    }
    foreach line $top_caps {
      lappend caps [spef_cap_line $top_names $rename $line $name $top_nodes]
    }
    foreach line $top_ress {
      lappend ress [list [spef_node $top_names $rename [lindex $line 1]] [spef_node $top_names $rename [lindex $line 2]] \
        [lindex $line 3]]
    }
    # Lane side of each lane pin: the port's net under the instance, its internal nodes renumbered in the top net
    set fragment 0
    dict for {node entry} $junctions {
      lassign $entry instance pin junction
      set key [string map {\\ {}} $pin]
      if {![dict exists $port_nets $key]} continue
      lassign [dict get $port_nets $key] lane_net_entry port
      lassign $lane_net_entry lane_name lane_cap lane_conns lane_caps lane_ress
      set lane_net [spef_name $lane_names $lane_name]
      incr fragment
      set total [expr {$total + $lane_cap}]
      set lane_rename [dict create $port $junction]
      set lane_conn_nodes {}
      foreach conn $lane_conns {
        if {[lindex $conn 0] eq "*P"} continue
        set lane_node [spef_name $lane_names [lindex $conn 1]]
        dict set lane_rename $lane_node $instance/$lane_node
        lappend conns [list *I $instance/$lane_node [lindex $conn 2]]
        lappend lane_conn_nodes $lane_node
      }
      set base [expr {$fragment * 1000000}]
      foreach line [concat $lane_caps $lane_ress] {
        foreach token [lrange $line 1 end-1] {
          set lane_node [spef_name $lane_names $token]
          if {[dict exists $lane_rename $lane_node]} continue
          lassign [split $lane_node :] owner index
          if {$owner eq $lane_net && [string is integer -strict $index]} {
            dict set lane_rename $lane_node $name:[expr {$base + $index}]
          }
        }
      }
      foreach line $lane_caps {
        lappend caps [spef_cap_line $lane_names $lane_rename $line $lane_net [concat [list $port] $lane_conn_nodes]]
      }
      foreach line $lane_ress {
        lappend ress [list [spef_node $lane_names $lane_rename [lindex $line 1]] \
          [spef_node $lane_names $lane_rename [lindex $line 2]] [lindex $line 3]]
      }
    }
    incr joined
    incr fragments $fragment
    puts $stream "*D_NET $name $total\n*CONN"
    foreach conn $conns {
      puts $stream [join $conn " "]
    }
    puts $stream "*CAP"
    set index 0
    foreach cap $caps {
      puts $stream "[incr index] [join $cap { }]"
    }
    puts $stream "*RES"
    set index 0
    foreach res $ress {
      puts $stream "[incr index] [join $res { }]"
    }
    puts $stream "*END\n"
  }
  close $stream
  return [list $joined $fragments]
}

proc spef_node {names rename token} {
  set node [spef_name $names $token]
  if {[dict exists $rename $node]} {
    return [dict get $rename $node]
  }
  return $node
}

# A capacitance line as {node value}: a coupling capacitance goes to ground at the node of this net
proc spef_cap_line {names rename line own_net pins} {
  if {[llength $line] == 3} {
    return [list [spef_node $names $rename [lindex $line 1]] [lindex $line 2]]
  }
  if {[llength $line] != 4} {
    stop "unparsed capacitance line in a SPEF: '$line'"
  }
  set first [spef_name $names [lindex $line 1]]
  set owner [lindex [split $first :] 0]
  if {$owner eq $own_net || $first in $pins} {
    set node [lindex $line 1]
  } else {
    set node [lindex $line 2]
  }
  return [list [spef_node $names $rename $node] [lindex $line 3]]
}

# Lane instances of the top netlist
proc netlist_lanes {file} {
  set stream [open $file]
  set lanes {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*lane\s+(\S+)\s*\(} $line -> name]} {
      lappend lanes [string trimleft $name \\]
    }
  }
  close $stream
  return [lsort -dictionary $lanes]
}

if {![info exists ::env(STEP)] || $::env(STEP) ni {join session summary}} {
  stop "STEP is not join, session or summary"
}
if {$::env(STEP) eq "summary"} {
  exit [expr {[summary] ? 1 : 0}]
}
if {$::env(STEP) eq "join"} {
  foreach name {TOP_NETLIST TOP_SPEF LANE_SPEF JOINED_SPEF LANE_COUNT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
  set lanes [netlist_lanes $::env(TOP_NETLIST)]
  if {[llength $lanes] != $::env(LANE_COUNT)} {
    stop "[llength $lanes] lane instances in $::env(TOP_NETLIST), $::env(LANE_COUNT) expected"
  }
  lassign [join_spef $::env(TOP_SPEF) $::env(LANE_SPEF) $lanes $::env(JOINED_SPEF)] joined fragments
  if {!$joined} {
    stop "no net of $::env(TOP_SPEF) reaches a lane pin"
  }
  puts "joined $joined nets through lane pins with $fragments lane-side networks"
  exit 0
}

foreach name {MODE CORNER LIBS TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF JOINED_SPEF TOP_SDC LANE_SDC SESSION_DIR \
                LANE_COUNT OFFSET_INTENT_PS PATH_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set session_dir $::env(SESSION_DIR)
file mkdir $session_dir
set figures [open $session_dir/figures.txt w]

proc note {text} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $text"
}

proc figure {args} {
  global figures
  puts $figures [join $args "\t"]
  flush $figures
}

# Targets of the specification (ps): skew among balanced sinks and insertion delay to any sink
set clock_targets {
  core_clk    {skew 100 insertion 600}
  lane_rclk_* {skew 80  insertion 350}
}
# Memory masters whose clock pins carry a scheduled offset, and their clock pins
set memory_masters {fakeram_256x128 fakeregfile_64x64}
set memory_clock_pins {clk rclk wclk}
# Registers of the top whose clock pins carry a scheduled offset; scripts/offset_report.tcl judges them
set scheduled_registers {^u_state_pipeline\.write_(credit|sequence)\[[0-9]+\]}

foreach file [concat $::env(LIBS) [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF) \
                                     $::env(JOINED_SPEF) $::env(TOP_SDC) $::env(LANE_SDC)]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Physical cells (taps, fill) have no Liberty and stand as black boxes; the ASAP7 Liberty has timing groups on
# output ports that OpenSTA reports for every file.
suppress_msg 1212

# ---------------------------------------------------------------------------------------------------------------
# Design

foreach file $::env(LIBS) {
  read_liberty $file
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design tracker]} {
  stop "the netlists do not link"
}

set lanes {}
foreach cell [get_cells -filter "ref_name == lane" *] {
  if {![get_property $cell is_hierarchical]} {
    stop "[get_full_name $cell] is not linked to the lane netlist"
  }
  lappend lanes [get_full_name $cell]
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != $::env(LANE_COUNT)} {
  stop "[llength $lanes] lane instances, $::env(LANE_COUNT) expected"
}

note "netlists linked, [llength $lanes] lanes"
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
read_spef $::env(JOINED_SPEF)

# ---------------------------------------------------------------------------------------------------------------
# Constraints

note "parasitics read"
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

note "constraints of the top read"
# The lane's path exceptions, evaluated in an interpreter of their own where every other constraint is a no-op and
# object queries return tagged patterns, then applied under each lane instance.
proc lane_exceptions {sdc} {
  set child [interp create]
  $child eval {
    set recorded {}
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell set_load
                     set_input_delay set_output_delay source set_max_transition set_max_fanout set_clock_latency
                     set_propagated_clock} {
      proc $command {args} {}
    }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc all_inputs {args} { return [list ports *] }
    proc all_outputs {args} { return [list ports *] }
    proc get_ports {args} { return [list ports {*}[lsearch -all -inline -not -glob $args -*]] }
    proc get_pins {args} { return [list pins {*}[lsearch -all -inline -not -glob $args -*]] }
    proc get_clocks {args} { return [list clocks {*}[lsearch -all -inline -not -glob $args -*]] }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
      proc $command {args} "lappend ::recorded \[linsert \$args 0 $command\]"
    }
  }
  # The child's own 'source' is a no-op, so the file is read here. A command the child does not know stops the
  # script.
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {[catch {$child eval $text} message]} {
    interp delete $child
    stop "cannot read the exceptions of $sdc: $message"
  }
  set recorded [$child eval {set recorded}]
  interp delete $child
  return $recorded
}

# Top clocks that reach a lane's clock pin, from the leaf pins on the net through it
proc lane_clock {lane name} {
  set pin [get_pins -quiet $lane/$name]
  if {$pin eq ""} {
    stop "$lane has no pin $name"
  }
  set found {}
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {[$leaf is_leaf] || [$leaf is_top_level_port]} {
      foreach clock [get_property $leaf clocks] {
        lappend found [get_name $clock]
      }
    }
  }
  $pins finish
  return [lsort -unique $found]
}

# The same, looked up once a pin: the lookup propagates clocks, which every exception set since invalidates
proc lane_clock_cached {lane name} {
  global lane_clock_cache
  if {![info exists lane_clock_cache($lane/$name)]} {
    set lane_clock_cache($lane/$name) [lane_clock $lane $name]
  }
  return $lane_clock_cache($lane/$name)
}

# One tagged object list in the lane's terms as objects of the flat design under LANE
proc lane_objects {lane tagged option} {
  set kind [lindex $tagged 0]
  set patterns [lrange $tagged 1 end]
  switch $kind {
    pins {
      set objects {}
      foreach pattern [join $patterns] {
        set matched [get_pins -quiet $lane/$pattern]
        if {$matched eq ""} {
          stop "the lane's exception pin $pattern matches nothing under $lane"
        }
        lappend objects {*}$matched
      }
      return [list $option $objects]
    }
    ports {
      # A lane port is a pin of the lane instance, which paths pass through
      set objects {}
      foreach pattern [join $patterns] {
        set matched [get_pins -quiet $lane/$pattern]
        if {$matched eq ""} {
          stop "the lane's exception port $pattern matches no pin of $lane"
        }
        lappend objects {*}$matched
      }
      return [list -through $objects]
    }
    clocks {
      set objects {}
      foreach name [join $patterns] {
        set top [lane_clock_cached $lane $name]
        if {[llength $top] != 1} {
          stop "the lane's clock $name reaches $lane/$name from [llength $top] top clocks"
        }
        lappend objects [get_clocks $top]
      }
      return [list $option $objects]
    }
  }
  stop "cannot map '$tagged' of the lane's exceptions"
}

set lane_exception_count 0
set lane_entries [lane_exceptions $::env(LANE_SDC)]
foreach lane $lanes {
  foreach name {core_clk lane_rclk scan_clk} {
    if {[get_pins -quiet $lane/$name] ne ""} {
      lane_clock_cached $lane $name
    }
  }
}
set exceptions [open $session_dir/lane_exceptions.txt w]
foreach entry $lane_entries {
  set command [lindex $entry 0]
  foreach lane $lanes {
    set arguments {}
    set words [lrange $entry 1 end]
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word in {-from -to -through}} {
        incr i
        lappend arguments {*}[lane_objects $lane [lindex $words $i] $word]
      } else {
        lappend arguments $word
      }
    }
    $command {*}$arguments
    incr lane_exception_count
  }
  puts $exceptions "$command [lrange $entry 1 end]"
}
close $exceptions

note "$lane_exception_count lane exceptions applied"
# Port loads are set by the constraints, after the first reading of the top's parasitics
read_spef $::env(TOP_SPEF)
read_spef $::env(JOINED_SPEF)

# ---------------------------------------------------------------------------------------------------------------
# Parasitics: every driver annotated. A net through a lane pin that the join missed would be partly annotated, the
# loads on the far side of the lane pin without wires; such drivers are counted apart, and so are drivers without
# a load, which the extraction leaves out. Any other gap stops the script.

note "top parasitics read again"
report_parasitic_annotation -report_unannotated > $session_dir/annotation.txt

proc partition {name} {
  global lanes
  foreach lane $lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return top
}

# Loads of a driver pin or input port, from its wire arcs
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    stop "no pin $name in the design, named by the annotation report"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

set stream [open $session_dir/annotation.txt]
set section ""
set unannotated 0
set unloaded 0
set boundary 0
set driver ""
set counted {}
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section full
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "full"} {
      if {[load_count $name] == 0} {
        incr unloaded
        continue
      }
      stop "driver $name has loads and no parasitics"
    }
    set driver $name
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial" && $driver ne ""} {
    if {[partition $driver] eq [partition $load]} {
      stop "driver $driver is partly annotated: load $load on its own side of the hierarchy has no parasitics"
    }
    if {$driver ni $counted} {
      lappend counted $driver
      incr boundary
    }
  } else {
    close $stream
    stop "unparsed line in the annotation report: '$line'"
  }
}
close $stream
if {![info exists partial]} {
  stop "the annotation report has no count of partly annotated drivers"
}
if {$unannotated != $unloaded} {
  stop "$unannotated drivers without parasitics, $unloaded of them without loads"
}
if {$boundary != $partial} {
  stop "$partial drivers partly annotated, $boundary of them found at lane pins"
}
figure annotation [llength [get_nets -hierarchical *]] $boundary $unloaded

note "annotation checked"
# ---------------------------------------------------------------------------------------------------------------
# Slack

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

foreach {check side} {setup max hold min} {
  sta::worst_slack_cmd $side
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violating [sta::endpoint_violation_count $side]
  if {$worst > 1e-6} {
    stop "no constrained $check path"
  }
  figure slack $check [ps $worst] [ps $total] $violating
  report_checks -path_delay $side -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $session_dir/$check.txt
}

note "slack reported"
# Worst paths that cross a lane pin
set lane_pins {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] in {input output}} {
      lappend lane_pins $pin
    }
  }
}
proc side_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [partition [get_full_name $pin]]
}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -through $lane_pins -path_delay $side -group_path_count $::env(PATH_COUNT) \
               -endpoint_path_count 1 -sort_by_slack]
  set table [open $session_dir/boundary_$check.txt w]
  puts $table [format "%10s  %-22s %-60s %s" slack_ps crossing startpoint endpoint]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set crossing "[side_of $start]->[side_of $end]"
    set slack [format %.1f [get_property $path slack]]
    puts $table [format "%10s  %-22s %-60s %s" $slack $crossing [get_full_name $start] [get_full_name $end]]
  }
  close $table
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    figure boundary $check [format %.1f [get_property $path slack]] "[side_of $start]->[side_of $end]" \
      [get_full_name $start] [get_full_name $end]
  } else {
    figure boundary $check none - - -
  }
  report_checks -through $lane_pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $session_dir/boundary_$check.txt
}

note "boundary paths reported"
# ---------------------------------------------------------------------------------------------------------------
# Clock arrivals at every register clock pin

# Edge of the clock that the register acts on, from its clock-to-output arc
proc active_edge {pin} {
  set edge ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set arc_edge [$edges next]
    if {[$arc_edge role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# {clock {max LATE_PS min EARLY_PS max_pins PINS min_pins PINS}} at PIN for EDGE, latencies from the clock's edge
# and the clock path's pins from the source, of propagated clocks only
proc pin_arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
      if {[dict exists $found $clock $side] && $latency != [tcl::mathfunc::$side $latency [dict get $found $clock $side]]} {
        continue
      }
      dict set found $clock $side $latency
      dict set found $clock ${side}_pins [lreverse [$path pins]]
    }
    $paths finish
  }
  return $found
}

# Late less early arrival of CLOCK at a pin of its tree, the common-path credit of two sinks that part there. The
# transition is not kept with a path's pins, so the smaller credit of the two is taken.
proc common_credit {pin clock} {
  set credit ""
  foreach edge {rise fall} {
    set arrivals [pin_arrivals $pin $edge]
    if {![dict exists $arrivals $clock max] || ![dict exists $arrivals $clock min]} continue
    set difference [expr {[dict get $arrivals $clock max] - [dict get $arrivals $clock min]}]
    if {$credit eq "" || $difference < $credit} {
      set credit $difference
    }
  }
  if {$credit eq ""} {
    stop "no propagated $clock arrival at [get_full_name $pin], a pin of its tree"
  }
  return $credit
}

# Skew among SINKS with OCV and common-path pessimism removed: the largest late arrival at one sink less the early
# arrival at another, less the credit of the last pin their clock paths share. Each sink is {name late early pins}.
# Returns {skew late_sink early_sink common_pin}.
proc tree_skew {clock sinks} {
  if {[llength $sinks] < 2} {
    return [list 0.0 - - -]
  }
  # Latest late and earliest early arrival below each branch of each tree pin, under one root ("") above the
  # clock's source pins, which shares no credit
  set children [dict create]
  foreach sink $sinks {
    lassign $sink name late early pins
    set pins [linsert $pins 0 ""]
    for {set depth 0} {$depth < [llength $pins] - 1} {incr depth} {
      set node [lindex $pins $depth]
      set child [lindex $pins $depth+1]
      if {![info exists latest($node,$child)]} {
        dict lappend children $node $child
        set latest($node,$child) [list $late $name]
        set earliest($node,$child) [list $early $name]
        continue
      }
      if {$late > [lindex $latest($node,$child) 0]} {
        set latest($node,$child) [list $late $name]
      }
      if {$early < [lindex $earliest($node,$child) 0]} {
        set earliest($node,$child) [list $early $name]
      }
    }
  }
  set worst [list -1e30 - - -]
  dict for {node branches} $children {
    if {[llength $branches] < 2} continue
    set lates [lsort -real -decreasing -index 0 [lmap child $branches {list {*}$latest($node,$child) $child}]]
    set earlies [lsort -real -increasing -index 0 [lmap child $branches {list {*}$earliest($node,$child) $child}]]
    set spread -1e30
    foreach late [lrange $lates 0 1] {
      foreach early [lrange $earlies 0 1] {
        if {[lindex $late 2] eq [lindex $early 2]} continue
        set pair [expr {[lindex $late 0] - [lindex $early 0]}]
        if {$pair > $spread} {
          set spread $pair
          set sinks_of_pair [list [lindex $late 1] [lindex $early 1]]
        }
      }
    }
    # The credit is looked up only where the spread could become the worst
    if {$spread <= [lindex $worst 0]} continue
    if {$node eq ""} {
      set skew $spread
      set common "no pin"
    } else {
      set skew [expr {$spread - [common_credit $node $clock]}]
      set common [get_full_name $node]
    }
    if {$skew > [lindex $worst 0]} {
      set worst [list $skew {*}$sinks_of_pair $common]
    }
  }
  return $worst
}

sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_full_name $pin]
  if {[string match ICG* $master]} {
    # Clock gates are no sinks; the flops behind them are
    continue
  }
  if {$master in $memory_masters} {
    set kind memory
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set kind flop
  } else {
    stop "cannot classify the clock sink $name ($master)"
  }
  set edge [active_edge $pin]
  if {$edge eq ""} {
    stop "no clock-to-output arc at $name"
  }
  dict for {clock sides} [pin_arrivals $pin $edge] {
    if {![dict exists $sides max] || ![dict exists $sides min]} continue
    dict lappend sinks $clock [list $name $kind [partition $name] [dict get $sides max] [dict get $sides min] \
      [dict get $sides max_pins] [dict get $sides min_pins]]
  }
}

note "clock arrivals of [dict size $sinks] clocks collected"
set clock_table [open $session_dir/clocks.txt w]
puts $clock_table "Clock arrivals at $corner in mode $mode, ps from the clock's edge at its source. Balanced sinks are"
puts $clock_table "the flip-flops of both levels; memory clock pins carry scheduled offsets and count for insertion only."
puts $clock_table "Skew, the judged figure, is the largest late arrival at one balanced sink less the early arrival at"
puts $clock_table "another, with the constraints' derates and less the late less early arrival at the last pin that"
puts $clock_table "their clock paths share. The spread of late arrivals and the latest late less the earliest early"
puts $clock_table "arrival (no common-path credit) are given beside it."
puts $clock_table ""
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {[[sta::find_clock $clock] is_virtual]} continue
  if {![dict exists $sinks $clock]} {
    stop "clock $clock reaches no register"
  }
  set all [dict get $sinks $clock]
  set late [lmap sink $all {lindex $sink 3}]
  set balanced [lsearch -all -inline -index 1 $all flop]
  if {![llength $balanced]} {
    stop "clock $clock reaches no flip-flop"
  }
  set balanced_late [lmap sink $balanced {lindex $sink 3}]
  set balanced_early [lmap sink $balanced {lindex $sink 4}]
  set latest [lindex [lsort -real -index 3 $all] end]
  set earliest [lindex [lsort -real -index 3 $balanced] 0]
  set insertion_max [tcl::mathfunc::max {*}$late]
  set insertion_min [tcl::mathfunc::min {*}$balanced_late]
  set spread [expr {[tcl::mathfunc::max {*}$balanced_late] - $insertion_min}]
  set spread_ocv [expr {[tcl::mathfunc::max {*}$balanced_late] - [tcl::mathfunc::min {*}$balanced_early]}]
  set skew_target -
  set insertion_target -
  dict for {pattern target} $clock_targets {
    if {[string match $pattern $clock]} {
      set skew_target [dict get $target skew]
      set insertion_target [dict get $target insertion]
      break
    }
  }

  # Common-path credit needs one clock path a sink, the same for its late and early arrival
  set split [lsearch -inline -not -exact [lmap sink $balanced {expr {[lindex $sink 5] eq [lindex $sink 6] ? "" : [lindex $sink 0]}}] ""]
  if {$split ne "" && $skew_target ne "-"} {
    stop "$clock reaches $split by different paths late and early, so the common path of two sinks is not one"
  }
  if {$split ne ""} {
    set skew -
    set pair "not found: $split has different late and early clock paths"
  } else {
    lassign [tree_skew $clock [lmap sink $balanced {list [lindex $sink 0] [lindex $sink 3] [lindex $sink 4] [lindex $sink 5]}]] \
      skew late_sink early_sink common
    set pair "late at $late_sink, early at $early_sink, common to $common"
    set skew [format %.1f $skew]
  }
  figure clock $clock [llength $all] [llength $balanced] [format %.1f $insertion_max] [format %.1f $insertion_min] \
    [format %.1f $spread] [format %.1f $spread_ocv] $skew $skew_target $insertion_target
  puts $clock_table [format "%-12s sinks %6d  balanced %6d  insertion %7.1f (%s)" $clock [llength $all] \
    [llength $balanced] $insertion_max [lindex $latest 0]]
  puts $clock_table [format "%-12s earliest balanced %7.1f (%s)  late spread %6.1f  with OCV %6.1f" "" $insertion_min \
    [lindex $earliest 0] $spread $spread_ocv]
  puts $clock_table [format "%-12s skew %6s: %s" "" $skew $pair]
  # Spread by partition
  foreach part [lsort -unique [lmap sink $balanced {lindex $sink 2}]] {
    set part_late [lmap sink [lsearch -all -inline -index 2 $balanced $part] {lindex $sink 3}]
    puts $clock_table [format "%-12s   %-10s %6d flops, late arrival %7.1f to %7.1f, mean %7.1f" "" $part \
      [llength $part_late] [tcl::mathfunc::min {*}$part_late] [tcl::mathfunc::max {*}$part_late] \
      [expr {[tcl::mathop::+ {*}$part_late] / [llength $part_late]}]]
  }
}
close $clock_table
report_clock_skew -setup -digits 1 > $session_dir/clock_skew.txt
report_clock_skew -hold -digits 1 >> $session_dir/clock_skew.txt
report_clock_latency -digits 1 >> $session_dir/clock_skew.txt

# ---------------------------------------------------------------------------------------------------------------
# Scheduled offsets of the memory clock pins: the pin's late arrival less the mean late arrival at the top's own
# flip-flops, in the functional mode's core clock

if {$mode eq "func"} {
  set top_flops [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 [dict get $sinks core_clk] flop] top]
  if {![llength $top_flops]} {
    stop "core_clk reaches no flip-flop of the top"
  }
  set top_late [lmap sink $top_flops {lindex $sink 3}]
  set mean [expr {[tcl::mathop::+ {*}$top_late] / [llength $top_late]}]
  set memory_pins 0
  foreach cell [get_cells -filter "is_hierarchical == 0" *] {
    if {[get_property $cell ref_name] ni $memory_masters} continue
    foreach pin_name $memory_clock_pins {
      set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
      if {$pin eq ""} continue
      set arrivals [pin_arrivals $pin rise]
      if {![dict exists $arrivals core_clk max]} {
        stop "no propagated core_clk arrival at [get_full_name $pin]"
      }
      set arrival [dict get $arrivals core_clk max]
      figure offset [get_full_name $pin] [format %.1f $arrival] [format %.1f $mean] \
        [format %.1f [expr {$arrival - $mean}]] $::env(OFFSET_INTENT_PS)
      incr memory_pins
    }
  }
  if {!$memory_pins} {
    stop "no memory clock pin found"
  }
  foreach sink $top_flops {
    lassign $sink name kind part late
    if {[regexp $scheduled_registers $name]} {
      figure register $name [format %.1f $late] [format %.1f $mean] [format %.1f [expr {$late - $mean}]]
    }
  }
}

note "clocks and offsets reported"
figure exceptions $lane_exception_count
figure done
close $figures
