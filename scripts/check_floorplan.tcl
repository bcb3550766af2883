# Floorplan and scan targets of one level, held against a placed database
# usage: LEVEL=lane|tracker ODB=... CONFIG=flow/LEVEL/config.mk [SYNC_LIST=...] openroad -exit -no_init scripts/check_floorplan.tcl
# Prints one line per item and exits 1 when any item fails or cannot be judged.

set failures 0

proc item {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

foreach name {LEVEL ODB CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if {$level ni {lane tracker}} {
  puts "FAIL setup: unknown level $level"
  exit 1
}
if {![file exists $::env(ODB)] || ![file exists $::env(CONFIG)]} {
  puts "FAIL setup: $::env(ODB) or $::env(CONFIG) does not exist"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$die_width <= 0.0 || $die_height <= 0.0} {
  puts "FAIL outline: the database has no die area"
  exit 1
}

# Flow settings
set settings [dict create]
set stream [open $::env(CONFIG)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
set top_layer [expr {$level eq "lane" ? "M6" : "M7"}]
set layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
item routing/top_layer [expr {$layer eq $top_layer}] "MAX_ROUTING_LAYER is $layer, planned $top_layer"

# Utilization: standard cells and macros over the core, fill and decap aside
set cell_area 0.0
set macro_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master isSequential] && ![$master isBlock]} {
    lappend flops $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "lane"} {
  item utilization [expr {$utilization >= 55.0 && $utilization <= 61.0}] \
    [format "%.1f%% of %.1f um2 (planned 58%% from the scan-inserted cell area)" $utilization $core_area]
  set aspect [expr {$die_height / $die_width}]
  item outline/aspect [expr {abs($aspect - 2.5) <= 0.05}] \
    [format "%.3f x %.3f um, height/width %.3f (planned 2.5)" $die_width $die_height $aspect]
  set on_grid [expr {abs($die_width / 0.054 - round($die_width / 0.054)) < 1e-3 &&
                     abs($die_height / 0.270 - round($die_height / 0.270)) < 1e-3}]
  item outline/grid $on_grid [format "%.3f x %.3f um on the 0.054 x 0.27 um grid" $die_width $die_height]
} else {
  item utilization [expr {$utilization > 0.0 && $utilization <= 70.0}] \
    [format "%.1f%% of %.1f um2, macros included" $utilization $core_area]
}

# Pins by edge
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

if {$level eq "lane"} {
  set rules {
    {^(phy_data|scan_in|scan_out)\[} south
    {^(lane_rclk|lane_rst_n)$} south
    {.*} north
  }
} else {
  set rules {
    {^(phy_data_\d|lane_rclk_\d|lane_rst_n_\d)} south
    {^(scan_in|scan_out)\[(\d|[1-8]\d|9[0-5])\]$} south
    {^(scan_in|scan_out)\[} north
    {^cap_} north
    {^(core_clk|scan_clk|scan_mode|scan_en)$} north
    {^trig_} east
    {^(cfg_|core_rst_n)} west
  }
}
set misplaced {}
set high {}
set centre_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach {pattern edge} $rules {
    if {[regexp $pattern $name]} break
  }
  if {[pin_edge $bterm] ne $edge} {
    lappend misplaced "$name ([pin_edge $bterm], planned $edge)"
  }
  foreach layer [pin_layers $bterm] {
    if {[string range $layer 1 end] > [string range $top_layer 1 end]} {
      lappend high "$name on $layer"
    }
  }
  if {$level eq "lane" && $name in {core_clk core_rst_n scan_clk scan_mode scan_en}} {
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {abs($x - $die_width / 2) > 0.1 * $die_width} {
      set centre_ok 0
    }
  }
}
item pins/edges [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge: [lrange $misplaced 0 5]" : "every signal pin on its planned edge"}]
item pins/layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "pins above $top_layer: [lrange $high 0 5]" : "no pin above $top_layer"}]
if {$level eq "lane"} {
  item pins/centre $centre_ok "clock, reset and test pins within the middle fifth of the north edge"
}

# Scan replacement: every flop is a scan flop except the synchronizer stages
set plain {}
set scan 0
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} continue
  if {[string match SDF* $master]} {
    incr scan
  } else {
    lappend plain [$inst getName]
  }
}
# Yosys names a synchronizer's second stage after the wrapper's output
set sync_flop {_sync\.(stage1|stage2|q)\M}
set unlisted [lsearch -all -inline -not -regexp $plain $sync_flop]
item scan/replaced [expr {$scan > 0 && [llength $unlisted] == 0}] \
  "$scan scan flops, [llength $plain] plain flops, [llength $unlisted] plain flops outside synchronizers [lrange $unlisted 0 3]"
set scanned_sync {}
foreach inst $flops {
  if {[regexp $sync_flop [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend scanned_sync [$inst getName]
  }
}
item scan/synchronizers [expr {[llength $plain] > 0 && [llength $scanned_sync] == 0}] \
  "[llength $plain] synchronizer flops left out of scan, [llength $scanned_sync] replaced by mistake"
if {[info exists ::env(SYNC_LIST)]} {
  set stream [open $::env(SYNC_LIST)]
  set listed [lsearch -all -inline -regexp [split [read $stream] "\n"] $sync_flop]
  close $stream
  item scan/list [expr {[llength $listed] == [llength $plain]}] \
    "[llength $listed] synchronizer flops in the exclusion list, [llength $plain] in the layout"
}

# Scan chains, traced from each scan_in port through buffers and inverters, from each flop's QN to the next SI, to
# the scan_out port of the same index: one functional clock domain a chain, at most SCAN_MAX_LENGTH flops, every scan
# flop in one chain, as many chains as SCAN_CHAINS gives ports.
proc clock_ports {net} {
  global clock_port_cache
  set key [$net getName]
  if {[info exists clock_port_cache($key)]} {
    return $clock_port_cache($key)
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    # A clock gate passes its clock input only; the root mux passes all of its inputs
    set inputs [expr {[string match ICG* [[$inst getMaster] getName]] ? [list [$inst findITerm CLK]] : [$inst getITerms]}]
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set ports [lsort -unique $ports]
  set clock_port_cache($key) $ports
  return $ports
}

# Next stops of a scan net: {flop INST} for an SI pin, {port NAME} for a scan_out port; through buffers and inverters
proc scan_stops {net} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[scan_stops [$output getNet]]
        }
      }
    }
  }
  return $stops
}

# Port behind a net, back through buffers (an inverter counts as a fault: the enable must not flip)
proc enable_port {net} {
  global enable_cache
  set key [$net getName]
  if {[info exists enable_cache($key)]} {
    return $enable_cache($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set port [enable_port [[$inst findITerm A] getNet]]
    }
  }
  set enable_cache($key) $port
  return $port
}

if {[dict exists $settings SCAN_CHAINS] && [dict exists $settings SCAN_MAX_LENGTH]} {
  set max_length [dict get $settings SCAN_MAX_LENGTH]
  set domains {}
  set ports {}
  foreach word [dict get $settings SCAN_CHAINS] {
    if {![regexp {^(\w+):(\d+)-(\d+)$} $word -> domain first last]} {
      item scan/chain_settings 0 "SCAN_CHAINS word '$word' is not DOMAIN:FIRST-LAST"
      continue
    }
    lappend domains $domain
    for {set k $first} {$k <= $last} {incr k} {
      lappend ports [list $k $domain]
    }
  }
  array unset clock_port_cache
  array set chained {}
  set faults {}
  set longest 0
  set chains 0
  foreach entry $ports {
    lassign $entry k domain
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL"} {
      lappend faults "no port scan_in\[$k\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$end eq ""} {
      set stops [scan_stops $net]
      if {[llength $stops] != 1} {
        lappend faults "chain $k: [llength $stops] next stops after $length flops"
        break
      }
      lassign [lindex $stops 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      set name [$object getName]
      if {[info exists chained($name)]} {
        lappend faults "chain $k: $name is in two chains or a loop"
        break
      }
      set chained($name) $k
      incr length
      set roots [lsearch -all -inline -exact -not [clock_ports [[$object findITerm CLK] getNet]] scan_clk]
      set roots [lsearch -all -inline -not -regexp $roots {^scan_mode$}]
      if {$roots ne [list $domain]} {
        lappend faults "chain $k: $name is clocked from '$roots', not $domain"
      }
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$k\]"} {
      lappend faults "chain $k ends at $end"
    }
    set longest [expr {max($longest, $length)}]
    incr chains
  }
  set unchained 0
  foreach inst $flops {
    if {[string match SDF* [[$inst getMaster] getName]] && ![info exists chained([$inst getName])]} {
      incr unchained
    }
  }
  item scan/chains [expr {[llength $faults] == 0 && $unchained == 0 && $chains == [llength $ports]}] \
    "$chains chains over [llength $domains] domains, [array size chained] flops chained, $unchained scan flops in no chain[expr {[llength $faults] ? "; [join [lrange $faults 0 3] {; }]" : ""}]"
  item scan/chain_length [expr {$longest > 0 && $longest <= $max_length}] "longest chain $longest flops, at most $max_length"
  array unset enable_cache
  set off_enable 0
  foreach inst $flops {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [enable_port $net] ne "scan_en"} {
      incr off_enable
    }
  }
  item scan/enable [expr {$off_enable == 0}] "$off_enable scan flops whose SE is not driven from scan_en through buffers"
} else {
  item scan/chains 0 "SCAN_CHAINS or SCAN_MAX_LENGTH is not set in $::env(CONFIG)"
}

# Top: lane row, SRAM orientation, keep-out
if {$level eq "tracker"} {
  set lanes {}
  set rams {}
  set files {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lane"} { lappend lanes $inst }
    if {$master eq "fakeram_256x128"} { lappend rams $inst }
    if {$master eq "fakeregfile_64x64"} { lappend files $inst }
  }
  item macros/count [expr {[llength $lanes] == 8 && [llength $rams] == 4 && [llength $files] == 2}] \
    "[llength $lanes] lanes, [llength $rams] reassembly SRAMs, [llength $files] register files"
  set xs {}
  set row_ok 1
  foreach inst $lanes {
    set box [$inst getBBox]
    lappend xs [list [$box xMin] [$box xMax]]
    if {[$inst getOrient] ne "R0" || [um [expr {[$box yMin] - [$core yMin]}]] > 12.0} {
      set row_ok 0
    }
  }
  set xs [lsort -integer -index 0 $xs]
  set widest 0.0
  for {set k 1} {$k < [llength $xs]} {incr k} {
    set gap [um [expr {[lindex $xs $k 0] - [lindex $xs [expr {$k - 1}] 1]}]]
    set widest [expr {max($widest, $gap)}]
  }
  item lanes/row [expr {$row_ok && [llength $xs] == 8 && $widest <= 12.0}] \
    [format "eight lanes R0 along the south edge, widest channel %.2f um (at most 12)" $widest]

  # Pins of every SRAM are on its left edge in R0, so a mirror about the y axis turns them east
  set centre_x [expr {[$die xMax] / 2}]
  set wrong {}
  foreach inst $rams {
    set box [$inst getBBox]
    set faces [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
    set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "east" : "west"}]
    if {$faces ne $wanted} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  foreach inst $files {
    if {[$inst getOrient] ni {MY R180}} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  item macros/orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "pins facing the wrong way: $wrong" : "reassembly SRAM pins face the die centre, register file pins face east"}]

  set keepout_x [expr {0.42 * $die_width}]
  set found_place 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set width [um [expr {[$box xMax] - [$box xMin]}]]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {abs($width - 26.0) < 0.6 && abs($x - $keepout_x) < 1.0} { set found_place 1 }
  }
  item keepout/placement $found_place [format "26 um placement blockage (20 um with a 3 um halo) at x = %.2f um" $keepout_x]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {abs([um [expr {[$box xMax] - [$box xMin]}]] - 20.0) < 0.6 && abs($x - $keepout_x) < 1.0} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  item keepout/routing [expr {$layers eq {M1 M2 M3 M4}}] "routing blockage on [expr {[llength $layers] ? $layers : {no layer}}] (planned M1 to M4)"
}

if {$failures} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: all items passed"
