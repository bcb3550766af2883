# After the tree: each lane's scan_clk pin on a chain of buffers of its own from the scan_clk port
#
# In shift mode the top's root multiplexer passes scan_clk into the top's tree and each lane's root multiplexers pass
# the lane's scan_clk pin. Placement leaves the eight pins on one buffer, so in shift the lanes' registers are not
# clocked with the top's. Here each pin is put where the lane's registers arrive at the mean scan_clk arrival of the
# top's flip-flops at SS: the mean less the lane's own insertion from its scan_clk pin, which is the
# max_clock_tree_path figure of that pin in the lane's shift-mode slow view (LANE_SCAN_CLOCK_VIEW), in the same terms
# as the core_clk taps of macro_clock_attach.tcl.
#
# The flow's constraints are the functional ones, where scan_clk is no clock and scan_mode is 0. This step sets
# scan_mode to 1 and creates scan_clk on its port for its own measurements, and puts both back before it ends, so
# that the rest of the stage times exactly the constraints it read. The chains are clock nets, which the functional
# constraints leave untimed.
#
# The chains share one buffer beside the port, which is all the port net sees of them: with a first buffer of their
# own each, the eight loaded the port and moved the top's registers 28 ps later (trial on the release's tree-stage
# database). Each chain then has a buffer for every LANE_SCAN_CLOCK_STAGE_UM of its path to the lane pin or more, as
# many as the target needs at the delay per buffer measured on it. Once every chain is in and placed legally the mean
# is measured again, and a lane whose pin then misses by more than LANE_SCAN_CLOCK_TOLERANCE_PS is hung again, once.
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_clock $::env(LANE_SCAN_CLOCK_PORT)
set lane_pin $::env(LANE_SCAN_CLOCK_PIN)
set tolerance $::env(LANE_SCAN_CLOCK_TOLERANCE_PS)
set stage_um $::env(LANE_SCAN_CLOCK_STAGE_UM)

# Inputs
set insertion [view_insertion_ps $::env(LANE_SCAN_CLOCK_VIEW) $lane_pin]
set fast_insertion [view_insertion_ps $::env(LANE_SCAN_CLOCK_FAST_VIEW) $lane_pin]
set chain_master [[ord::get_db] findMaster $::env(LANE_SCAN_CLOCK_BUFFER)]
if {$chain_master eq "NULL"} {
  utl::error FLW 951 "no master $::env(LANE_SCAN_CLOCK_BUFFER)"
}
set port [$block findBTerm $scan_clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 953 "no port $scan_clock on a net"
}
set port_net [$port getNet]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_CLOCK_MASTER)} continue
  set iterm [$inst findITerm $lane_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 954 "[$inst getName] has no $lane_pin on a net"
  }
  lappend lanes $inst
}
if {![llength $lanes]} {
  utl::error FLW 955 "no $::env(LANE_CLOCK_MASTER) instance"
}

# Shift-mode timing for this step
set mode_port [get_ports $::env(SCAN_MODE_PORT)]
set mode_pin [sta::get_port_pin $mode_port]
set func_mode [sta::pin_case_logic_value $mode_pin]
proc clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}
set func_clocks [clock_names]
if {$scan_clock in $func_clocks} {
  utl::error FLW 956 "the constraints already have a clock $scan_clock"
}
set_case_analysis 1 $mode_port
create_clock -name $scan_clock -period 10000 [get_ports $scan_clock]
set_propagated_clock [get_clocks $scan_clock]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Latest arrival at SS and FF of each lane pin, and the mean at the top's flip-flops
proc lane_scan_arrivals {lanes pin clock} {
  clock_arrival_search
  set found [dict create]
  foreach inst $lanes {
    set sta_pin [sta::find_pin [$inst getName]/$pin]
    dict set found [$inst getName] [list [required_clock_arrival_ps $sta_pin $clock slow max] \
      [required_clock_arrival_ps $sta_pin $clock fast max]]
  }
  dict set found mean [list [mean_register_arrival_ps $clock slow] [mean_register_arrival_ps $clock fast]]
  return $found
}
set before [lane_scan_arrivals $lanes $lane_pin $scan_clock]
set old_buffers {}
foreach inst $lanes {
  set driver [[[$inst findITerm $lane_pin] getNet] getName]
  foreach iterm [[[$inst findITerm $lane_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  dict set old_buffers [$inst getName] $driver
}

# Old drive off
# The lane pins leave their nets, and every buffer that then drives nothing goes, back towards the port.
set loose {}
foreach inst $lanes {
  set iterm [$inst findITerm $lane_pin]
  lappend loose [$iterm getNet]
  $iterm disconnect
}
set removed {}
while {[llength $loose]} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {$net eq $port_net || [llength [$net getBTerms]]} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    lappend loose $input
  }
}
puts "Lane scan clocks: [llength $lanes] $lane_pin pins off, [llength $removed] buffers removed ([join $removed {, }])"

# The port's position, inside the core, where each chain starts
set core [$block getCoreArea]
set port_box [$port getBBox]
set source_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
set source_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]

# Shared buffer
set root_net [odb::dbNet_create $block lanes_scan_clock]
$root_net setSigType CLOCK
set root_buffer [odb::dbInst_create $block $chain_master lanes_scan_clock_buffer]
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation [expr {round($source_x)}] [expr {round($source_y)}]
$root_buffer setPlacementStatus PLACED

# Builds a chain of COUNT buffers from SOURCE_NET to the lane pin of INST, the first beside the shared buffer and the
# others at even steps along the path that runs down to the pin's row and then along it. Returns the chain's buffers.
proc scan_chain_build {block inst pin source_net sx sy count master} {
  set box [[$inst findITerm $pin] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set down [expr {abs($sy - $py)}]
  set length [expr {$down + abs($sx - $px)}]
  set input $source_net
  set buffers {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set label "[$inst getName]_scan_clock_$stage"
    set net [odb::dbNet_create $block $label]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${label}_buffer]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set step [expr {($stage - 1) * $length / double($count)}]
    if {$step <= $down} {
      set x $sx
      set y [expr {$sy + ($py > $sy ? $step : -$step)}]
    } else {
      set x [expr {$sx + ($px > $sx ? 1 : -1) * ($step - $down)}]
      set y $py
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set input $net
  }
  [$inst findITerm $pin] connect $input
  return $buffers
}

proc scan_chain_remove {inst pin buffers} {
  [$inst findITerm $pin] disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Hangs the lane pin of INST on a chain from the shared buffer whose pin arrival at SS comes nearest TARGET, starting
# from COUNT buffers. The next count comes from the delay per buffer measured on the chain, and then from the change
# between the last two chains, at most four times and up to eight times the least count that the path's length asks
# for. Returns {buffers arrival per_buffer}.
proc scan_chain_hang {block inst pin source_net sx sy count target master stage_um tolerance} {
  set clock $::env(LANE_SCAN_CLOCK_PORT)
  set dbu [$block getDbUnitsPerMicron]
  set box [[$inst findITerm $pin] getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $sx) + abs(([$box yMin] + [$box yMax]) / 2 - $sy)) \
    / double($dbu)}]
  set least [expr {max(2, int(ceil($distance / $stage_um)))}]
  set count [expr {min(8 * $least, max($least, $count))}]
  set sta_pin [sta::find_pin [$inst getName]/$pin]
  if {[[$inst findITerm $pin] getNet] ne "NULL"} {
    [$inst findITerm $pin] disconnect
  }
  set tried {}
  set kept {}
  set buffers {}
  set previous {}
  set per_buffer 20.0
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {$count in $tried} break
    lappend tried $count
    scan_chain_remove $inst $pin $buffers
    set buffers [scan_chain_build $block $inst $pin $source_net $sx $sy $count $master]
    estimate_parasitics -placement
    clock_arrival_search
    set achieved [required_clock_arrival_ps $sta_pin $clock slow max]
    puts [format "Lane scan clocks: %s attempt %d, %d buffers over %.0f um, pin %.1f ps, %.1f ps from the target" \
      [$inst getName] $attempt $count $distance $achieved [expr {$achieved - $target}]]
    if {$kept eq "" || abs($achieved - $target) < abs([lindex $kept 1] - $target)} {
      set kept [list $count $achieved]
    }
    set per_buffer [expr {$achieved / $count}]
    if {[llength $previous]} {
      lassign $previous previous_count previous_achieved
      set per_buffer [expr {($achieved - $previous_achieved) / ($count - $previous_count)}]
    }
    if {abs($achieved - $target) <= $tolerance || $per_buffer <= 0} break
    set previous [list $count $achieved]
    set count [expr {min(8 * $least, max($least, int(round($count + ($target - $achieved) / $per_buffer))))}]
  }
  lassign $kept count achieved
  if {[llength $buffers] != $count} {
    scan_chain_remove $inst $pin $buffers
    set buffers [scan_chain_build $block $inst $pin $source_net $sx $sy $count $master]
    estimate_parasitics -placement
  }
  return [list $buffers $achieved [expr {$achieved / $count}]]
}

# Chains
# The first lane starts from a guess of 20 ps a buffer with its wire, each later one from the delay per buffer of the
# lane before. Near lanes need more buffers than their path's length asks for, since every pin has the same target.
estimate_parasitics -placement
set mean [mean_register_arrival_ps $scan_clock slow]
set target [expr {$mean - $insertion}]
puts [format "Lane scan clocks: insertion %.1f ps from %s, mean flip-flop arrival %.1f ps, pin target %.1f ps" \
  $insertion [file tail $::env(LANE_SCAN_CLOCK_VIEW)] $mean $target]
if {$target <= 0} {
  utl::error FLW 959 [format "pin target %.1f ps lies before the port" $target]
}
set chains [dict create]
set per_buffer 20.0
foreach inst $lanes {
  lassign [scan_chain_hang $block $inst $lane_pin $root_net $source_x $source_y \
    [expr {int(round($target / $per_buffer))}] $target $chain_master $stage_um $tolerance] buffers achieved per_buffer
  dict set chains [$inst getName] [list $buffers $per_buffer]
}

# The chains' buffers placed legally, then the lanes that now miss hung again
detailed_placement
estimate_parasitics -placement
set mean [mean_register_arrival_ps $scan_clock slow]
set target [expr {$mean - $insertion}]
puts [format "Lane scan clocks: mean flip-flop arrival %.1f ps once placed, pin target %.1f ps" $mean $target]
set rehung 0
foreach inst $lanes {
  set achieved [required_clock_arrival_ps [sta::find_pin [$inst getName]/$lane_pin] $scan_clock slow max]
  if {abs($achieved - $target) <= $tolerance} continue
  lassign [dict get $chains [$inst getName]] buffers per_buffer
  set count [expr {int(round([llength $buffers] + ($target - $achieved) / $per_buffer))}]
  scan_chain_remove $inst $lane_pin $buffers
  lassign [scan_chain_hang $block $inst $lane_pin $root_net $source_x $source_y $count $target $chain_master \
    $stage_um $tolerance] buffers achieved per_buffer
  dict set chains [$inst getName] [list $buffers $per_buffer]
  incr rehung
}
if {$rehung} {
  detailed_placement
  estimate_parasitics -placement
}

# Report
set after [lane_scan_arrivals $lanes $lane_pin $scan_clock]
lassign [dict get $before mean] before_slow before_fast
lassign [dict get $after mean] mean mean_fast
set report [open $::env(REPORTS_DIR)/lane_scan_clocks.txt w]
puts $report [format "# Lane scan_clk pins in shift mode: mean flip-flop arrival %.1f ps at SS and %.1f ps at FF before, %.1f and %.1f after" \
  $before_slow $before_fast $mean $mean_fast]
puts $report [format "# Lane insertion from %s: %.1f ps at SS, %.1f ps at FF (max_clock_tree_path)" $lane_pin $insertion $fast_insertion]
puts $report "# pin: latest arrival at the lane pin; registers: pin plus the insertion; offset: registers less the mean, after"
puts $report [format "%-10s %-44s %8s %8s %8s %8s %8s %8s %8s %8s %8s" lane old_driver buffers \
  pin_ss_before pin_ss registers_ss offset_ss pin_ff_before pin_ff registers_ff offset_ff]
set offsets {}
foreach inst $lanes {
  set name [$inst getName]
  lassign [dict get $before $name] slow_before fast_before
  lassign [dict get $after $name] slow fast
  set offset [expr {$slow + $insertion - $mean}]
  lappend offsets $offset
  set masters [lindex [dict get $chains $name] 0]
  puts $report [format "%-10s %-44s %8d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name \
    [dict get $old_buffers $name] [llength $masters] $slow_before $slow [expr {$slow + $insertion}] $offset \
    $fast_before $fast [expr {$fast + $fast_insertion}] [expr {$fast + $fast_insertion - $mean_fast}]]
}
puts $report [format "# offsets at SS from %.1f to %.1f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
close $report
puts [exec cat $::env(REPORTS_DIR)/lane_scan_clocks.txt]
foreach inst $lanes offset $offsets {
  if {abs($offset) > $tolerance} {
    utl::warn FLW 957 [format "%s: lane registers %.1f ps from the mean scan_clk arrival at SS" [$inst getName] $offset]
  }
}

# The functional constraints back
delete_clock [get_clocks $scan_clock]
if {$func_mode eq "X"} {
  unset_case_analysis $mode_port
} else {
  set_case_analysis $func_mode $mode_port
}
if {[clock_names] ne $func_clocks || [sta::pin_case_logic_value $mode_pin] ne $func_mode} {
  utl::error FLW 958 "the functional clocks or the case of $::env(SCAN_MODE_PORT) did not come back"
}
estimate_parasitics -placement
