# Port hold against the reference registers and modes that sign-off times
#
# at_mean_arrival gives each port delay one reference register, the one nearest the mean at every corner loaded.
# The flow loads SS and FF together, and the constraints that ORFS writes after the tree keep that register for
# every later stage, while sign-off picks again on the routed design, one corner a session. In run T12 the flow
# timed every port against g_stream[2].u_reassembly.g_record_slot[7].value[40] from the tree stage on, and sign-off
# at FF took g_stream[0].u_reassembly.g_record_slot[2].value[71], so scan_in[124] met hold by 12 ps in the flow and
# missed it by 0.4 ps in sign-off. Here every minimum port delay against a reference register is given again
# against the register nearest the mean at each corner alone, as the layout stands, with -add_delay, so that the
# worst of them is repaired.
#
# Shift mode times the same ports against the mean scan_clk arrival. scan_clk reaches the root multiplexer through
# its own input buffer and AND gate, and the early and late derates on that longer path widen each hold check that
# counts from a reference register (sign-off applies no reconvergence credit to a reference pin). That widening is
# measured here, per corner, as the late less the early arrival at the root multiplexer's output from scan_clk,
# less the same from core_clk, and taken off every minimum port delay as well (T12: scan_in[124] -0.4 ps in func
# and -5.1 ps in shift at FF).
#
# Sourced with the tree built and the constraints read (post_cts.tcl, post_global_route.tcl). PORT_REFERENCE_CLOCK is the
# clock, SHIFT_CLOCK_PORT and SCAN_MODE_PORT the shift clock's port and the root multiplexers' select.
source [file join [file dirname [info script]] clock_arrival.tcl]
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc port_references_error {message} {
  utl::error FLW 960 $message
}

# The register nearest the clock's mean at each corner alone, ranked as at_mean_arrival ranks them
proc port_reference_pins {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    port_references_error "no propagated arrival of $clock at any register"
  }
  set picks [dict create]
  dict for {corner mean} $means {
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin]]
    }
    if {![llength $ranked]} {
      port_references_error "no upright arrival of $clock at corner $corner"
    }
    dict set picks $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  }
  return $picks
}

# {corner {early late}} in ps: a rising edge's earliest and latest arrival at PIN, of any clock or data tag
proc port_edge_spread {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set spread [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
      dict lappend spread $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return [dict map {corner values} $spread {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
  }]
}

set port_clock $::env(PORT_REFERENCE_CLOCK)
set block [ord::get_db_block]

# The root multiplexer: the first cell after the clock port's buffers
set net [[$block findBTerm $port_clock] getNet]
set root ""
for {set depth 0} {$depth < 8 && $root eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    } else {
      set root $inst
    }
  }
  if {$root eq "" && $next eq ""} break
  set net $next
}
if {$root eq ""} {
  port_references_error "no root multiplexer found behind $port_clock"
}
set root_output ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_output "[$root getName]/[[$iterm getMTerm] getName]"
  }
}

# The shift clock's extra spread at the root multiplexer, with the select freed for the measurement alone
clock_arrival_search
set core_spread [port_edge_spread $root_output]
unset_case_analysis [get_ports $::env(SCAN_MODE_PORT)]
set_case_analysis 1 [get_ports $::env(SCAN_MODE_PORT)]
set_input_delay 0 -clock $port_clock [get_ports $::env(SHIFT_CLOCK_PORT)]
clock_arrival_search
set shift_spread [port_edge_spread $root_output]
unset_input_delay -clock $port_clock [get_ports $::env(SHIFT_CLOCK_PORT)]
unset_case_analysis [get_ports $::env(SCAN_MODE_PORT)]
set_case_analysis 0 [get_ports $::env(SCAN_MODE_PORT)]
set shift_extra 0.0
dict for {corner spread} $shift_spread {
  if {![dict exists $core_spread $corner]} {
    port_references_error "no $port_clock arrival at $root_output at corner $corner"
  }
  set shift_extra [expr {max($shift_extra, $spread - [dict get $core_spread $corner])}]
  puts [format "Port references: %s spread at %s, %s %.1f ps, %s %.1f ps" $corner $root_output \
    $port_clock [dict get $core_spread $corner] $::env(SHIFT_CLOCK_PORT) $spread]
}
if {![dict size $shift_spread]} {
  port_references_error "no arrival from $::env(SHIFT_CLOCK_PORT) at $root_output"
}
set shift_extra [expr {ceil($shift_extra)}]

# Every minimum port delay with a reference register, as the constraints stand
clock_arrival_search
set picks [port_reference_pins $port_clock]
set written [file join $::env(OBJECTS_DIR) port_references.sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set lines [split [read $stream] "\n"]
close $stream
set given [dict create]
set count 0
foreach line $lines {
  if {![regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports .*\])$} \
          $line -> kind value options reference ports]} continue
  if {[string match "*-max*" $options]} continue
  if {[string first "-clock \[get_clocks {$port_clock}\]" $options] < 0} continue
  set edges {}
  foreach edge {rise fall} {
    if {[string first " -$edge " " $options "] >= 0} {
      lappend edges -$edge
    }
  }
  set key [list $kind $value $edges $ports]
  if {[dict exists $given $key]} continue
  dict set given $key 1
  set delay [expr {$value - $shift_extra}]
  foreach pin [lsort -unique [dict values $picks]] {
    set_${kind}_delay $delay -clock $port_clock {*}$edges -min -add_delay -reference_pin [get_pins $pin] [subst $ports]
  }
  incr count
}
if {!$count} {
  port_references_error "no minimum port delay against a reference register of $port_clock in the constraints"
}
dict for {corner pin} $picks {
  puts "Port references: $corner register $pin"
}
puts [format "Port references: %d minimum port delays given again against %d registers, %.0f ps less for shift" \
  $count [llength [lsort -unique [dict values $picks]]] $shift_extra]
