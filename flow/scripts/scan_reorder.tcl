# Scan chain order after the clock tree
#
# Each chain keeps the flops that scan_stitch.tcl gave it, but is put in order of falling clock arrival at FF: the
# flops are sorted into bins of SCAN_ORDER_BIN_PS by how much earlier than the chain's latest flop their clock
# arrives, the bins run from the latest to the earliest, and inside a bin the chain runs along the strip, up and
# down in turn. A hop then launches from a flop clocked no earlier than the next one, less at most one bin, so the
# shift paths need few hold buffers. Stitched in placement order instead, the lane's chains needed a hold buffer on
# about two hops in three. The chains are read from scan_chains_placed.txt and written to scan_chains.txt.
source [file join [file dirname [info script]] clock_arrival.tcl]

proc scan_reorder_error {message} {
  utl::error FLW 930 $message
}

set block [ord::get_db_block]
set bin_ps $::env(SCAN_ORDER_BIN_PS)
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
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of [$block getName], stitched by flow/scripts/scan_stitch.tcl after global placement and put in"
puts $report "# order of falling clock arrival by flow/scripts/scan_reorder.tcl after the clock tree"
puts $report "# chain SCAN_IN SCAN_OUT DOMAIN LENGTH, then the flops from scan_in to scan_out"
set flops 0
foreach chain $chains {
  lassign $chain in out domain members
  # {inst bin y}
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
  set bins [lsort -integer -unique [lmap entry $binned { lindex $entry 1 }]]
  set upward 1
  foreach bin $bins {
    set members_of_bin [lsearch -all -inline -index 1 -integer $binned $bin]
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 2 $members_of_bin]
    set upward [expr {!$upward}]
  }
  # Stitch again in the new order, from the net that feeds the chain's first flop now (behind the port's buffer)
  set previous [[[lindex $members 0] findITerm SI] getNet]
  if {$previous eq "NULL"} {
    scan_reorder_error "the first flop of $in has no SI net"
  }
  puts $report "chain $in $out $domain [llength $order]"
  foreach entry $order {
    set inst [lindex $entry 0]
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
puts "Scan reorder: $flops flops in [llength $chains] chains, bins of $bin_ps ps"
