# Scan chain order after the clock tree
#
# Each chain keeps the flops that scan_stitch.tcl gave it, and is put in a new order by one of two rules
# (SCAN_ORDER). The chains are read from scan_chains_placed.txt and written to scan_chains.txt.
#
# arrival (the lane): order of falling clock arrival at FF. The flops are sorted into bins of SCAN_ORDER_BIN_PS by how
# much earlier than the chain's latest flop their clock arrives, the bins run from the latest to the earliest, and
# inside a bin the chain runs along the strip, up and down in turn. A hop then launches from a flop clocked no
# earlier than the next one, less at most one bin. Stitched in placement order instead, the lane's chains needed a
# hold buffer on about two hops in three.
#
# tree (the top): order of the clock tree. A hop's hold check carries the early and late derates over the part of
# the two flops' clock paths that they do not share, and in arrival order consecutive flops came from anywhere in
# the strip: run T12 put 13,290 hold buffers on the top's 15,692 scan hops, 83% of its hold buffers. Here the chain
# walks the tree depth first, from the root to each flop, so that consecutive flops share all of their clock path
# that the chain's membership allows. At each branch the subtree whose latest flop arrives latest comes first, so
# that a hop between subtrees launches from the later one, and the flops behind one leaf net run along the strip,
# up and down in turn.
source [file join [file dirname [info script]] clock_arrival.tcl]

proc scan_reorder_error {message} {
  utl::error FLW 930 $message
}

# Falling arrival in bins, each bin along the strip
proc scan_arrival_order {members domain bin_ps} {
  set entries {}
  set latest -1e9
  foreach inst $members {
    set arrival [required_clock_arrival_ps [sta::find_pin [$inst getName]/CLK] $domain fast max]
    lappend entries [list $inst $arrival [lindex [$inst getLocation] 1]]
    set latest [expr {max($latest, $arrival)}]
  }
  set binned {}
  foreach entry $entries {
    lassign $entry inst arrival y
    lappend binned [list $inst [expr {int(($latest - $arrival) / $bin_ps)}] $y]
  }
  set order {}
  set upward 1
  foreach bin [lsort -integer -unique [lmap entry $binned { lindex $entry 1 }]] {
    set members_of_bin [lsearch -all -inline -index 1 -integer $binned $bin]
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lmap entry [lsort -integer $direction -index 2 $members_of_bin] { lindex $entry 0 }]
    set upward [expr {!$upward}]
  }
  return $order
}

# The clock drivers from the root to the flop: back from CLK through buffers, inverters and clock gates
proc scan_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set path [linsert $path 0 [$driver getName]]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

# Depth first over the tree, the latest subtree first at each branch, each leaf net's flops along the strip
proc scan_tree_order {members domain} {
  set paths [dict create]
  set latest [dict create]
  foreach inst $members {
    set arrival [required_clock_arrival_ps [sta::find_pin [$inst getName]/CLK] $domain fast max]
    set path [scan_clock_path $inst]
    if {![llength $path]} {
      scan_reorder_error "no clock driver found for [$inst getName]"
    }
    dict set paths $inst $path
    for {set depth 1} {$depth <= [llength $path]} {incr depth} {
      set node [join [lrange $path 0 [expr {$depth - 1}]] /]
      if {![dict exists $latest $node] || [dict get $latest $node] < $arrival} {
        dict set latest $node $arrival
      }
    }
  }
  # One key a flop: for each driver from the root, the subtree's latest arrival (latest first) and its name
  set keyed {}
  foreach inst $members {
    set path [dict get $paths $inst]
    set key {}
    for {set depth 1} {$depth <= [llength $path]} {incr depth} {
      set node [join [lrange $path 0 [expr {$depth - 1}]] /]
      lappend key [format "%012.3f:%s" [expr {1e6 - [dict get $latest $node]}] [lindex $path [expr {$depth - 1}]]]
    }
    lappend keyed [list $inst [join $key "\x01"] [lindex $path end] [lindex [$inst getLocation] 1]]
  }
  # Leaf nets in that order, each run along the strip, up and down in turn
  set order {}
  set upward 1
  set group {}
  set group_key ""
  foreach entry [concat [lsort -index 1 $keyed] [list {{} {} {} 0}]] {
    lassign $entry inst key leaf y
    if {$key ne $group_key && [llength $group]} {
      set direction [expr {$upward ? "-increasing" : "-decreasing"}]
      lappend order {*}[lmap item [lsort -integer $direction -index 3 $group] { lindex $item 0 }]
      set upward [expr {!$upward}]
      set group {}
    }
    set group_key $key
    if {$inst ne ""} {
      lappend group $entry
    }
  }
  if {[llength $order] != [llength $members]} {
    scan_reorder_error "tree order lost flops: [llength $order] of [llength $members]"
  }
  return $order
}

# Chain ends near the mean arrival (SCAN_END_TOLERANCE_PS set)
#
# A chain's first flop is an endpoint of its scan_in port and its last flop drives its scan_out port, so both are
# port registers, which sign-off holds to 5% of the period (47.1 ps) of the mean clock arrival. The tree order puts
# each chain's latest flop first and its earliest last, and the port balance of the tree stage (clock_balance.tcl)
# runs before this step, on the port registers of the chains as stitched. In run T14 the chains' last flops made
# sign-off's port skew: u_capture.skid_data[121] 56.8 ps before the mean at SS, a skid register 49 ps before the
# mean already after the balance of the tree stage, where it was no port register. Here the chain starts at the
# first flop of the order that lies within SCAN_END_TOLERANCE_PS of the mean arrival of the level's flip-flops at
# SS, followed by the flops ahead of it in the order, and ends at the last such flop, after the flops behind it. Only
# the hop from the new first flop to the latest flops and the hop from the earliest flops to the new last flop
# run against the clock.
proc scan_ends_near_mean {order domain mean tolerance} {
  set offsets {}
  foreach inst $order {
    lappend offsets [expr {[required_clock_arrival_ps [sta::find_pin [$inst getName]/CLK] $domain slow max] - $mean}]
  }
  set head -1
  set tail -1
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {abs([lindex $offsets $index]) <= $tolerance} {
      if {$head < 0} {
        set head $index
      }
      set tail $index
    }
  }
  # No flop or only one within the tolerance: the ends nearest the mean
  if {$head < 0 || $head == $tail} {
    set ranked [lsort -real -index 1 [lmap inst $order offset $offsets { list $inst [expr {abs($offset)}] }]]
    set head [lsearch -exact $order [lindex $ranked 0 0]]
    set tail [lsearch -exact $order [lindex $ranked 1 0]]
    if {$head > $tail} {
      lassign [list $tail $head] head tail
    }
    utl::warn FLW 931 [format "scan chain ends %.1f and %.1f ps from the mean, outside %s ps" \
      [lindex $offsets $head] [lindex $offsets $tail] $tolerance]
  }
  set result [list [lindex $order $head]]
  lappend result {*}[lrange $order 0 [expr {$head - 1}]]
  lappend result {*}[lrange $order [expr {$head + 1}] [expr {$tail - 1}]]
  lappend result {*}[lrange $order [expr {$tail + 1}] end]
  lappend result [lindex $order $tail]
  return [list $result [lindex $offsets $head] [lindex $offsets $tail]]
}

set block [ord::get_db_block]
set bin_ps $::env(SCAN_ORDER_BIN_PS)
set order_rule [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "arrival"}]
if {$order_rule ni {arrival tree}} {
  scan_reorder_error "SCAN_ORDER is $order_rule, not arrival or tree"
}
set chain_file $::env(REPORTS_DIR)/scan_chains_placed.txt

# Chains as stitched: {in out domain {flops}}
set chains {}
set stream [open $chain_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> in out domain count]} {
    lappend chains [list $in $out $domain {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      scan_reorder_error "$name of $chain_file is not in the design"
    }
    lset chains end 3 [concat [lindex $chains end 3] [list $inst]]
  } elseif {$line ne "" && ![string match "#*" $line]} {
    scan_reorder_error "unread line in $chain_file: $line"
  }
}
close $stream
if {![llength $chains]} {
  scan_reorder_error "no chain in $chain_file"
}

clock_arrival_search
set end_tolerance ""
if {[info exists ::env(SCAN_END_TOLERANCE_PS)]} {
  set end_tolerance $::env(SCAN_END_TOLERANCE_PS)
  set end_offsets {}
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of [$block getName], stitched by flow/scripts/scan_stitch.tcl after global placement and put in"
puts $report "# $order_rule order by flow/scripts/scan_reorder.tcl after the clock tree"
puts $report "# chain SCAN_IN SCAN_OUT DOMAIN LENGTH, then the flops from scan_in to scan_out"
set flops 0
foreach chain $chains {
  lassign $chain in out domain members
  if {$order_rule eq "tree"} {
    set order [scan_tree_order $members $domain]
  } else {
    set order [scan_arrival_order $members $domain $bin_ps]
  }
  if {$end_tolerance ne ""} {
    if {![info exists end_mean($domain)]} {
      set end_mean($domain) [mean_register_arrival_ps $domain slow]
    }
    lassign [scan_ends_near_mean $order $domain $end_mean($domain) $end_tolerance] order head_offset tail_offset
    lappend end_offsets $head_offset $tail_offset
    if {[llength $order] != [llength $members]} {
      scan_reorder_error "chain ends lost flops: [llength $order] of [llength $members]"
    }
  }
  # Stitch again in the new order, from the net that feeds the chain's first flop now (behind the port's buffer)
  set previous [[[lindex $members 0] findITerm SI] getNet]
  if {$previous eq "NULL"} {
    scan_reorder_error "the first flop of $in has no SI net"
  }
  puts $report "chain $in $out $domain [llength $order]"
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "  [$inst getName]"
    incr flops
  }
  regexp {\[(\d+)\]} $out -> k
  set buffer [$block findInst "scan_out_buffer_$k"]
  if {$buffer eq "NULL"} {
    scan_reorder_error "no scan_out_buffer_$k"
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
}
close $report
puts "Scan reorder: $flops flops in [llength $chains] chains, $order_rule order"
if {$end_tolerance ne ""} {
  puts [format "Scan reorder: chain ends %+.1f to %+.1f ps from the mean arrival at SS" \
    [tcl::mathfunc::min {*}$end_offsets] [tcl::mathfunc::max {*}$end_offsets]]
}
