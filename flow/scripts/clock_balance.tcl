# After the tree: the top's register groups brought to one arrival by buffers ahead of each group's clock driver
#
# The tree builder balances each clock gate's subtree and the free registers' tree on their own, and the clock gates
# as sinks of the root tree, without their subtrees' delay. On run T7's placement with the lanes on their own taps
# (the tree step of the committed flow), the flip-flops' latest arrivals at SS ran from 395.7 to 518.6 ps: within
# the flip-flops behind one clock gate they spread 5 ps on average, but the gates' outputs arrived from 271.9 to
# 436.8 ps and their subtrees added 57 to 137 ps, while the 3,348 free flip-flops behind one tree spread 70 ps over
# its 291 leaf buffers. The capture words' gates and the capture output gates were among the earliest, which put
# two of the three failing setup groups of T7 behind clocks 90 to 150 ps early.
#
# A group is the flip-flops behind one clock gate, or the free flip-flops behind one leaf buffer. Each group whose
# mean arrival lies more than half a buffer's delay before the target gets a chain of CLOCK_BALANCE_BUFFER ahead of
# its driver's clock input (the gate's CLK, the leaf buffer's A), as many as that difference holds. The target is
# the CLOCK_BALANCE_PERCENTILE percentile of the flip-flops' arrivals, so groups can only be delayed: later groups
# stay as they are. The delay per buffer is measured after each round, and CLOCK_BALANCE_ROUNDS rounds are made.
# The lanes and memories are hung after this step (macro_clock_attach.tcl), against the new mean.
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set clock $::env(MACRO_CLOCK_NAME)
set balance_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
if {$balance_master eq "NULL"} {
  utl::error FLW 941 "no master $::env(CLOCK_BALANCE_BUFFER)"
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock nets with a slow edge at a flip-flop or clock gate split first, so that the groups below count the buffers
# (clock_sink_split.tcl, where CLOCK_SINK_SLEW_PS is set)
if {![info exists ::clock_balance_ports_only]} {
  source [file join [file dirname [info script]] clock_sink_split.tcl]
}

# The flip-flops' groups: {driver instance, its clock input, arrivals}. The walk from a flip-flop's clock pin goes up
# through buffers and inverters to the first clock gate; a flip-flop with no gate on the way belongs to its leaf
# buffer.
proc clock_balance_groups {block clock} {
  clock_arrival_search
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match "*DF*" [[[$pin instance] cell] name]]} continue
    set arrival [clock_arrival_ps $pin $clock slow max]
    if {$arrival eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set leaf ""
    set gate ""
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $inst
        break
      }
      if {![string match BUF* $master] && ![string match INV* $master]} break
      if {$leaf eq ""} {
        set leaf $inst
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$gate ne ""} {
      set key [list [$gate getName] CLK]
    } elseif {$leaf ne ""} {
      set key [list [$leaf getName] A]
    } else {
      continue
    }
    dict lappend groups $key $arrival
  }
  return $groups
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $fraction))}]]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# COUNT buffers of MASTER ahead of PIN of instance NAME, beside it
proc balance_chain {block name pin count master} {
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set input [$iterm getNet]
  regsub -all {[^A-Za-z0-9_]} $name _ plain
  lassign [$inst getLocation] x y
  set serial 0
  while {[$block findInst ${plain}_balance_$serial] ne "NULL"} {
    incr serial
  }
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set label ${plain}_balance_[expr {$serial + $stage}]
    set net [odb::dbNet_create $block ${label}_clock]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master $label]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $net
  }
  $iterm connect $input
}

set fraction [expr {$::env(CLOCK_BALANCE_PERCENTILE) / 100.0}]
set stage_delay 21.0
set added 0
set groups [clock_balance_groups $block $clock]
set all {}
dict for {key arrivals} $groups {
  lappend all {*}$arrivals
}
set target [percentile $all $fraction]
puts [format "Clock balance: %d groups, %d flip-flops, arrivals %.1f to %.1f ps at SS, mean %.1f ps, target %.1f ps" \
  [dict size $groups] [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] $target]
# A second pass at the end of the tree stage (post_cts.tcl, ::clock_balance_ports_only set) makes the port rounds
# and the late passes alone
set balance_rounds [expr {[info exists ::clock_balance_ports_only] ? 0 : $::env(CLOCK_BALANCE_ROUNDS)}]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set before [dict create]
  set round_added 0
  dict for {key arrivals} $groups {
    set shortfall [expr {$target - [mean $arrivals]}]
    set count [expr {int(round($shortfall / $stage_delay))}]
    if {$count < 1} continue
    balance_chain $block {*}$key $count $balance_master
    dict set before $key [list [mean $arrivals] $count]
    incr round_added $count
  }
  incr added $round_added
  estimate_parasitics -placement
  set groups [clock_balance_groups $block $clock]
  # The delay that each added buffer gave, over the groups that got buffers this round
  set gained 0.0
  set count_sum 0
  dict for {key entry} $before {
    lassign $entry old count
    if {![dict exists $groups $key]} continue
    set gained [expr {$gained + [mean [dict get $groups $key]] - $old}]
    incr count_sum $count
  }
  if {$count_sum} {
    set stage_delay [expr {max(5.0, $gained / $count_sum)}]
  }
  set all {}
  dict for {key arrivals} $groups {
    lappend all {*}$arrivals
  }
  puts [format "Clock balance: round %d, %d buffers on %d groups, %.1f ps a buffer, arrivals %.1f to %.1f ps, mean %.1f ps" \
    $round $round_added [dict size $before] $stage_delay [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all]]
  if {!$round_added} break
}
puts "Clock balance: $added buffers"

# Port registers
#
# Sign-off holds every register on a port path to within 5% of the period (47.1 ps) of the clock's mean arrival at
# every corner. The groups above are balanced as a whole, so a register on an early leaf of a large gated subtree
# can stay far ahead of the mean: run T12 had u_capture.skid_data[124] 48.0 ps ahead at SS as routed. Here the
# registers that a data port reaches, or that drive an output port, are taken by their leaf net, and each leaf
# whose port registers lie more than CLOCK_PORT_TOLERANCE_PS ahead of the mean of all flip-flops gets buffers ahead
# of its driver. Late port registers cannot be delayed less, so each moves to a nearby leaf of the same clock gate
# whose flip-flops arrive nearer the mean (on T12's tree stage, u_config.request_data_pin[31] stood 66 ps late). scan_en and scan_mode hold constants in every mode that sign-off times, so they start no port path.
if {[info exists ::env(CLOCK_PORT_TOLERANCE_PS)]} {
  set tolerance $::env(CLOCK_PORT_TOLERANCE_PS)
  set held_ports {}
  foreach name {scan_en scan_mode} {
    lappend held_ports {*}[get_ports -quiet $name]
  }
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $held_ports $port] < 0} {
      lappend data_inputs $port
    }
  }
  set port_flops [dict create]
  foreach pin [concat [get_fanout -from $data_inputs -flat -endpoints_only] \
                      [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[catch {[sta::sta_to_db_pin $pin] getInst} db_inst] || $db_inst eq "NULL"} continue
    if {![string match "*DF*" [[$db_inst getMaster] getName]]} continue
    dict set port_flops [$db_inst getName] 1
  }
  if {![dict size $port_flops]} {
    utl::error FLW 943 "no port register found for the port balance"
  }
  foreach inst [dict keys $port_flops] {
    dict set port_flops $inst $tolerance
  }
  set scheduled_flops [dict create]
  # Registers with a scheduled offset of 0 (the state pipeline's write data) join them, held to
  # CLOCK_SCHEDULED_TOLERANCE_PS on both sides
  if {[info exists ::env(CLOCK_SCHEDULED_REGISTERS)]} {
    foreach pattern $::env(CLOCK_SCHEDULED_REGISTERS) {
      set found 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match "*DF*" [[$inst getMaster] getName]]} {
          dict set port_flops [$inst getName] $::env(CLOCK_SCHEDULED_TOLERANCE_PS)
          dict set scheduled_flops [$inst getName] 1
          incr found
        }
      }
      if {!$found} {
        utl::error FLW 944 "no flip-flop matches the scheduled register pattern $pattern"
      }
    }
  }

  proc port_leaf_groups {block clock port_flops} {
    clock_arrival_search
    set groups [dict create]
    foreach inst [dict keys $port_flops] {
      set pin [sta::find_pin $inst/CLK]
      set arrival [clock_arrival_ps $pin $clock slow max]
      if {$arrival eq ""} continue
      set net [[[$block findInst $inst] findITerm CLK] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} continue
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set key [list [$driver getName] $input]
      dict lappend groups $key $arrival
      set limit [dict get $port_flops $inst]
      if {![dict exists $::port_leaf_tolerance $key] || [dict get $::port_leaf_tolerance $key] > $limit} {
        dict set ::port_leaf_tolerance $key $limit
      }
    }
    return $groups
  }
  set ::port_leaf_tolerance [dict create]
  # Any other flip-flop more than CLOCK_EARLY_LIMIT_PS before the mean is held the same way, which takes the earliest
  # arrival up and with it flat timing's skew (T14: 114.7 ps at SS against 100 ps, from u_capture.skid_data[117] at
  # 469.3 ps, on a leaf of the skid registers' clock gate that lay 49 ps before the mean after the balance above)
  if {[info exists ::env(CLOCK_EARLY_LIMIT_PS)]} {
    set early_reference [mean [concat {*}[dict values [clock_balance_groups $block $clock]]]]
    set early_count 0
    foreach pin [sta::all_registers -clock_pins] {
      set db_inst [[sta::sta_to_db_pin $pin] getInst]
      if {![string match "*DF*" [[$db_inst getMaster] getName]] || [dict exists $port_flops [$db_inst getName]]} continue
      set arrival [clock_arrival_ps $pin $clock slow max]
      if {$arrival ne "" && $early_reference - $arrival > $::env(CLOCK_EARLY_LIMIT_PS)} {
        dict set port_flops [$db_inst getName] $::env(CLOCK_EARLY_LIMIT_PS)
        incr early_count
      }
    }
    puts "Clock balance: $early_count flip-flops more than $::env(CLOCK_EARLY_LIMIT_PS) ps before the mean join the port rounds"
  }

  for {set round 1} {$round <= 2} {incr round} {
    set groups [clock_balance_groups $block $clock]
    set all {}
    dict for {key arrivals} $groups {
      lappend all {*}$arrivals
    }
    set reference [mean $all]
    set port_groups [port_leaf_groups $block $clock $port_flops]
    set port_all {}
    dict for {key arrivals} $port_groups {
      lappend port_all {*}$arrivals
    }
    set round_added 0
    dict for {key arrivals} $port_groups {
      set shortfall [expr {$reference - [mean $arrivals]}]
      if {$shortfall <= [dict get $::port_leaf_tolerance $key]} continue
      set count [expr {max(1, int(round($shortfall / $stage_delay)))}]
      balance_chain $block {*}$key $count $balance_master
      incr round_added $count
    }
    incr added $round_added
    puts [format "Clock balance: port round %d, %d port registers on %d leaves, %.1f to %+.1f ps from the mean %.1f ps, %d buffers" \
      $round [llength $port_all] [dict size $port_groups] [expr {[tcl::mathfunc::min {*}$port_all] - $reference}] \
      [expr {[tcl::mathfunc::max {*}$port_all] - $reference}] $reference $round_added]
    if {!$round_added} break
    estimate_parasitics -placement
  }
  # Late port registers: each moves to a leaf net of its own clock gate (or of the free tree) within
  # CLOCK_PORT_MOVE_UM whose flip-flops arrive nearest the mean, where that is nearer than its own
  proc port_gate_of {net} {
    for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        return [$driver getName]
      }
      if {![string match BUF* $master] && ![string match INV* $master]} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    clock_arrival_search
    set reference [mean [concat {*}[dict values [clock_balance_groups $block $clock]]]]
    set leaves {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set arrivals {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[string match "*DF*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          set arrival [clock_arrival_ps [sta::find_pin [$inst getName]/CLK] $clock slow max]
          if {$arrival ne ""} {
            lappend arrivals $arrival
          }
        }
      }
      if {$driver eq "" || ![llength $arrivals] || ![string match BUF* [[$driver getMaster] getName]]} continue
      lappend leaves [list $net [port_gate_of $net] {*}[$driver getLocation] [mean $arrivals]]
      set taken([$net getName]) 0
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(CLOCK_PORT_MOVE_UM) * $dbu}]
    # Every other flip-flop more than CLOCK_LATE_LIMIT_PS after the mean moves the same way, which takes the
    # latest arrival, the tree's insertion delay, down (T12 as routed: 595.8 ps against 600 ps at SS)
    set late_flops $port_flops
    if {[info exists ::env(CLOCK_LATE_LIMIT_PS)]} {
      foreach pin [sta::all_registers -clock_pins] {
        set db_inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string match "*DF*" [[$db_inst getMaster] getName]] || [dict exists $late_flops [$db_inst getName]]} continue
        set arrival [clock_arrival_ps $pin $clock slow max]
        if {$arrival ne "" && $arrival - $reference > $::env(CLOCK_LATE_LIMIT_PS)} {
          dict set late_flops [$db_inst getName] $::env(CLOCK_LATE_LIMIT_PS)
        }
      }
    }
    set moved 0
    foreach inst [dict keys $late_flops] {
      set arrival [clock_arrival_ps [sta::find_pin $inst/CLK] $clock slow max]
      if {$arrival eq "" || $arrival - $reference <= [dict get $late_flops $inst]} continue
      set flop [$block findInst $inst]
      set clock_pin [$flop findITerm CLK]
      set gate [port_gate_of [$clock_pin getNet]]
      lassign [$flop getLocation] fx fy
      set best ""
      set best_off [expr {$arrival - $reference}]
      foreach leaf $leaves {
        lassign $leaf net leaf_gate x y leaf_mean
        if {$leaf_gate ne $gate || $net eq [$clock_pin getNet] || $taken([$net getName]) >= 3} continue
        if {abs($x - $fx) + abs($y - $fy) > $reach} continue
        if {abs($leaf_mean - $reference) < abs($best_off) - 5.0} {
          set best $net
          set best_off [expr {$leaf_mean - $reference}]
        }
      }
      if {$best ne ""} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr taken([$best getName])
        incr moved
      }
    }
    estimate_parasitics -placement
    puts "Clock balance: late pass $pass, $moved of [dict size $late_flops] late or port registers moved to earlier leaves"
  }

  set groups [clock_balance_groups $block $clock]
  set port_all {}
  dict for {key arrivals} [port_leaf_groups $block $clock $port_flops] {
    lappend port_all {*}$arrivals
  }
  set all {}
  dict for {key arrivals} $groups {
    lappend all {*}$arrivals
  }
  set reference [mean $all]
  set extremes {}
  foreach inst [dict keys $port_flops] {
    set arrival [clock_arrival_ps [sta::find_pin $inst/CLK] $clock slow max]
    if {$arrival ne ""} {
      lappend extremes [list $inst [expr {$arrival - $reference}]]
    }
  }
  set extremes [lsort -real -index 1 $extremes]
  set scheduled [lmap entry $extremes {
    expr {[dict exists $scheduled_flops [lindex $entry 0]] ? [lindex $entry 1] : [continue]}
  }]
  if {[llength $scheduled]} {
    puts [format "Clock balance: %d scheduled registers %+.1f to %+.1f ps from the mean" [llength $scheduled] \
      [tcl::mathfunc::min {*}$scheduled] [tcl::mathfunc::max {*}$scheduled]]
  }
  foreach entry [concat [lrange $extremes 0 2] [lrange $extremes end-2 end]] {
    puts [format "Clock balance: port register %s %+.1f ps" {*}$entry]
  }
  puts [format "Clock balance: flip-flops %.1f to %.1f ps at SS, mean %.1f ps" [tcl::mathfunc::min {*}$all] \
    [tcl::mathfunc::max {*}$all] $reference]
  puts [format "Clock balance: port registers %.1f to %+.1f ps from the mean %.1f ps at SS" \
    [expr {[tcl::mathfunc::min {*}$port_all] - $reference}] [expr {[tcl::mathfunc::max {*}$port_all] - $reference}] $reference]
  puts "Clock balance: $added buffers with the port rounds"
}
