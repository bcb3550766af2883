# Clock arrivals from the timer's paths, in ps

# Latest (max) or earliest (min) arrival of a rising edge of CLOCK at PIN in SCENE, or "" where there is none
# Arrivals are searched once for all pins: call clock_arrival_search after any change to the netlist or parasitics
proc clock_arrival_search {} {
  sta::worst_slack_cmd max
}

proc clock_arrival_ps {pin clock scene side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock prop" [$path tag]]} continue
    lappend found [expr {[$path arrival] * 1e12}]
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Same, where a missing arrival stops the script
proc required_clock_arrival_ps {pin clock scene side} {
  set arrival [clock_arrival_ps $pin $clock $scene $side]
  if {$arrival eq ""} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      puts "  tag at [get_full_name $pin]: [string range [[$paths next] tag] 0 80]"
    }
    $paths finish
    utl::error FLW 922 "no propagated $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return $arrival
}

# Mean of the latest arrivals at the clock pins of the level's own flip-flops (macros and clock gates aside)
proc mean_register_arrival_ps {clock scene} {
  clock_arrival_search
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match "*DF*" [[[$pin instance] cell] name]]} continue
    set arrival [clock_arrival_ps $pin $clock $scene max]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 923 "no flip-flop clocked by $clock in scene $scene"
  }
  return [expr {$total / $count}]
}
