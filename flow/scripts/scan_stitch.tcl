# Scan chain stitching by placement, after global placement
#
# SCAN_CHAINS in the level's config.mk gives each clock domain its scan port indices, as DOMAIN:FIRST-LAST words,
# where DOMAIN is the functional clock port at the root of the domain's tree. Each chain holds flops of one domain
# only. A domain's flops are cut into vertical strips of equal count, one strip a chain, from west to east in the
# order of the port indices. Inside a strip the chain runs away from the edge with the scan pins along the strip's
# west half and comes back along its east half, so that both ends lie near that edge. A chain holds at most
# SCAN_MAX_LENGTH flops.
#
# The flops' SI pins take the previous flop's QN (SDFH has no Q, so every hop inverts), the first flop's SI takes
# scan_in[k], and a buffer from the last flop's QN drives scan_out[k] in place of the tie cell that held it low.
# The chains are written to scan_chains.txt in the reports folder, first flop first, and kept as
# scan_chains_placed.txt.

proc scan_stitch_error {message} {
  utl::error FLW 910 $message
}

# Functional clock port at the root of a clock net: back through buffers, inverters and clock gates, and at any
# other cell (the root clock mux) through all of its inputs, keeping the ports named in the domain list.
proc scan_clock_roots {net domains} {
  global scan_root_cache
  set key [$net getName]
  if {[info exists scan_root_cache($key)]} {
    return $scan_root_cache($key)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $domains [$bterm getName]] >= 0} {
      lappend roots [$bterm getName]
    }
  }
  if {![llength [$net getBTerms]]} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne {}} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set inputs [list [$inst findITerm CLK]]
      } else {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
          }
        }
      }
      foreach iterm $inputs {
        set source [$iterm getNet]
        if {$source ne "NULL"} {
          lappend roots {*}[scan_clock_roots $source $domains]
        }
      }
    }
  }
  set roots [lsort -unique $roots]
  set scan_root_cache($key) $roots
  return $roots
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    scan_stitch_error "no port $name"
  }
  return [$bterm getNet]
}

set block [ord::get_db_block]
set domain_ports {}
foreach word $::env(SCAN_CHAINS) {
  if {![regexp {^([A-Za-z_0-9]+):([0-9]+)-([0-9]+)$} $word -> domain first last]} {
    scan_stitch_error "SCAN_CHAINS word '$word' is not DOMAIN:FIRST-LAST"
  }
  set indices {}
  for {set k $first} {$k <= $last} {incr k} {
    lappend indices $k
  }
  dict set domain_ports $domain $indices
}
set domains [dict keys $domain_ports]
set max_length $::env(SCAN_MAX_LENGTH)
# Edge that holds the scan pins: the chains start and end near it
set pin_edge $::env(SCAN_PIN_EDGE)

# Scan flops by domain
array unset scan_root_cache
set flops [dict create]
foreach domain $domains {
  dict set flops $domain {}
}
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set roots [scan_clock_roots [[$inst findITerm CLK] getNet] $domains]
  if {[llength $roots] != 1} {
    scan_stitch_error "[$inst getName]: clock roots '$roots', expected one of '$domains'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [lindex $roots 0] [list $inst $x $y]
  incr count
}

# Chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total_chains 0
puts $report "# Scan chains of [$block getName], stitched by scripts/scan_stitch.tcl after global placement"
puts $report "# chain SCAN_IN SCAN_OUT DOMAIN LENGTH, then the flops from scan_in to scan_out"
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach domain $domains {
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set ports [dict get $domain_ports $domain]
  set chains [llength $ports]
  set total [llength $members]
  if {$total == 0} {
    scan_stitch_error "domain $domain has no scan flops"
  }
  set length [expr {($total + $chains - 1) / $chains}]
  if {$length > $max_length} {
    scan_stitch_error "domain $domain: $total flops in $chains chains gives $length a chain, over $max_length"
  }
  for {set c 0} {$c < $chains} {incr c} {
    set strip [lrange $members [expr {$c * $total / $chains}] [expr {($c + 1) * $total / $chains - 1}]]
    # West half outward from the pin edge, east half back towards it
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    if {$pin_edge eq "south"} {
      set order [concat [lsort -integer -increasing -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
    } elseif {$pin_edge eq "north"} {
      set order [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -increasing -index 2 $east]]
    } else {
      scan_stitch_error "SCAN_PIN_EDGE '$pin_edge' is not south or north"
    }
    set k [lindex $ports $c]
    set in_name "scan_in\[$k\]"
    set out_name "scan_out\[$k\]"
    set previous [scan_port_net $block $in_name]
    puts $report "chain $in_name $out_name $domain [llength $order]"
    foreach member $order {
      set inst [lindex $member 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $report "  [$inst getName]"
    }
    # The last QN drives scan_out through a buffer of its own, in place of the tie cell
    set out_net [scan_port_net $block $out_name]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        scan_stitch_error "$out_name is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr total_chains
  }
}
close $report
# The placement order is kept apart for scan_reorder.tcl, which rewrites scan_chains.txt after the clock tree
file copy -force $::env(REPORTS_DIR)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains_placed.txt
puts "Scan stitch: $count flops in $total_chains chains"
