# The SDC of one level, mode and corner for the hand-off, resolved as sign-off reads it on the routed level

proc stop {text} {
  puts "ERROR handoff_sdc: $text"
  exit 1
}

foreach name {LEVEL MODE CORNER LIBS ODB SPEF SDC HELPER CHECKOUT OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)

# Layout and parasitics
suppress_msg 1212
foreach file $::env(LIBS) {
  read_liberty $file
}
read_db $::env(ODB)
if {[[ord::get_db_block] getName] ne $level} {
  stop "$::env(ODB) holds [[ord::get_db_block] getName], not $level"
}
read_spef $::env(SPEF)

# Each at_mean_arrival call is recorded. The SDC sources the sign-off helper itself, which defines the proc
# again, so the wrapper goes back on after every source.
set arrivals [dict create]
proc record_arrival {clock} {
  global arrivals
  set words [handoff_mean_arrival $clock]
  set name [dict get $words -clock]
  set pin ""
  if {[dict exists $words -reference_pin]} {
    set pin [sta::get_full_name [dict get $words -reference_pin]]
    if {[regexp {[\s{}\\]} $pin]} {
      stop "the reference register $pin of $name has a name that cannot be written in braces"
    }
  }
  if {[dict exists $arrivals $name] && [dict get $arrivals $name] ne $pin} {
    stop "at_mean_arrival gives $name two references, [dict get $arrivals $name] and $pin"
  }
  dict set arrivals $name $pin
  return $words
}
proc wrap_arrival {} {
  if {[info procs ::at_mean_arrival] ne ""} {
    catch {rename ::handoff_mean_arrival {}}
    rename ::at_mean_arrival ::handoff_mean_arrival
    interp alias {} ::at_mean_arrival {} record_arrival
  }
}
rename ::source ::handoff_source
proc ::source {args} {
  set result [uplevel 1 [list ::handoff_source {*}$args]]
  wrap_arrival
  return $result
}

# As sign-off loads a mode: a latency on a pin is left out, no load goes on a supply port, and every clock is
# propagated after the SDC
set pin_latency {}
rename ::sta::set_clock_latency_cmd ::sta::handoff_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    ::sta::handoff_clock_latency_cmd $clock $pin {*}$args
  } else {
    lappend ::pin_latency [sta::get_full_name $pin]
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::handoff_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      ::sta::handoff_%s $port {*}$args
    }
  } $command]
}

source $::env(HELPER)
set ::clock_tree_built 1
set here [pwd]
cd $::env(CHECKOUT)
if {[catch {uplevel #0 [list source $::env(SDC)]} message]} {
  stop "$::env(SDC) does not load after the tree: $message"
}
cd $here
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
    lappend clocks [get_name $clock]
  }
}
if {[llength $pin_latency]} {
  stop "$::env(SDC) gives a latency to [lindex $pin_latency 0] after the tree, which sign-off leaves out"
}

# The project's text with every helper line resolved. Commands are taken whole, across lines.
set stream [open $::env(SDC)]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

proc resolve {text} {
  regsub -all {\[at_mean_arrival\s+([^\]\[\s]+)\s*\]} $text {$mean_arrival(\1)} text
  return $text
}

proc body_lines {body} {
  set lines [split [string trim $body "\n"] "\n"]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] ne ""} {
      regexp {^ *} $line spaces
      set indent [expr {min($indent, [string length $spaces])}]
    }
  }
  set kept {}
  foreach line $lines {
    lappend kept [string range $line $indent end]
  }
  return $kept
}

set header {}
if {[dict size $arrivals]} {
  lappend header "# Port references at $corner: for each clock, the register nearest its mean arrival in the routed tree"
}
dict for {clock pin} $arrivals {
  if {$pin eq ""} {
    lappend header "set mean_arrival($clock) {-clock $clock}"
  } else {
    lappend header "set mean_arrival($clock) \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  }
}

set written {}
set command ""
set first 0
set number 0
set placed 0
foreach line $lines {
  incr number
  if {$command eq "" && [regexp {^\s*#} $line]} {
    lappend written $line
    continue
  }
  if {$command eq ""} {
    set first $number
    set command $line
  } else {
    append command "\n" $line
  }
  if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\$} $command]} continue
  set text $command
  set command ""

  if {[catch {llength $text}]} {
    set words {}
  } else {
    set words $text
  }
  set name [lindex $words 0]
  if {$name eq "source"} {
    if {[file normalize [lindex $words end]] ne [file normalize $::env(HELPER)]} {
      stop "$::env(SDC):$first sources [lindex $words end], which the hand-off does not carry"
    }
    if {!$placed} {
      lappend written {*}$header
      set placed 1
    }
    continue
  }
  if {[string match "*clock_tree_built*" $text]} {
    if {$name ne "if" || [llength $words] ni {3 5} || ([llength $words] == 5 && [lindex $words 3] ne "else")} {
      stop "$::env(SDC):$first tests clock_tree_built in a form other than 'if {...} {...} ?else {...}?'"
    }
    set taken [uplevel #0 [list expr [lindex $words 1]]]
    if {$taken} {
      set body [lindex $words 2]
    } elseif {[llength $words] == 5} {
      set body [lindex $words 4]
    } else {
      set body ""
    }
    if {[string match "*clock_tree_built*" $body]} {
      stop "$::env(SDC):$first tests clock_tree_built again inside its branch"
    }
    if {[string trim $body] ne ""} {
      foreach kept [body_lines $body] {
        lappend written [resolve $kept]
      }
    }
    continue
  }
  set text [resolve $text]
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|SIGNOFF_} $text]} {
    stop "$::env(SDC):$first calls the sign-off helper in a form that cannot be resolved: [string trim $text]"
  }
  lappend written $text
}
if {$command ne ""} {
  stop "$::env(SDC) ends inside a command"
}
if {!$placed && [llength $header]} {
  stop "$::env(SDC) calls at_mean_arrival without sourcing the sign-off helper, so its references have no place"
}

# Sign-off times every clock through the built tree
if {[llength $clocks]} {
  lappend written "" "# Clocks through the routed tree" "set_propagated_clock \[get_clocks {$clocks}\]"
}

set stream [open $::env(OUT).new w]
puts $stream [join $written "\n"]
close $stream
file rename -force $::env(OUT).new $::env(OUT)
dict for {clock pin} $arrivals {
  puts "handoff_sdc: $level $::env(MODE) $corner $clock [expr {$pin eq "" ? "ideal" : $pin}]"
}
