# One read-back session of scripts/handoff_check.sh: layout or constraints in OpenROAD, timing in OpenSTA

proc stop {text} {
  puts "ERROR handoff_check: $text"
  exit 1
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
}

proc figure {args} {
  global figures
  puts $figures [join $args "\t"]
  flush $figures
}

# The delivered SDC as a chip flow reads it: in a folder of its own, with no variable set and nothing to source
proc read_delivered {sdc} {
  cd $::env(WORK_DIR)
  namespace eval ::handoff_check [list variable delivered $sdc]
  rename ::source ::checked_source
  proc ::source {args} {
    stop "$::handoff_check::delivered sources [lindex $args end], which a chip flow does not have"
  }
  if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
  }
  rename ::source {}
  rename ::checked_source ::source
}

require {STEP LEVEL FIGURES}
set level $::env(LEVEL)
set figures [open $::env(FIGURES) w]

if {$::env(STEP) eq "layout"} {
  require {NETLIST LEFS LEVEL_LEFS}
  foreach file [concat $::env(LEFS) $::env(LEVEL_LEFS)] {
    if {[catch {read_lef $file} message]} {
      stop "cannot read $file: $message"
    }
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    stop "the LEF [lindex $::env(LEVEL_LEFS) end] has no macro $level"
  }
  if {[$master getType] ne "BLOCK"} {
    stop "the macro $level is of class [$master getType], not BLOCK"
  }

  read_verilog $::env(NETLIST)
  if {[catch {link_design $level} message]} {
    stop "$::env(NETLIST) does not link: $message"
  }
  set block [ord::get_db_block]

  # The abstract's signal pins are the netlist's ports; the supply pins are ports of the netlist with supply pins only
  set supply {}
  set abstract {}
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      lappend supply [$pin getName]
    } else {
      if {![llength [$pin getMPins]]} {
        stop "pin [$pin getName] of the macro $level has no shape"
      }
      lappend abstract [list [$pin getName] [$pin getIoType]]
    }
  }
  set ports {}
  set supply_ports {}
  foreach port [$block getBTerms] {
    if {[$port getName] in $supply} {
      lappend supply_ports [$port getName]
    } else {
      lappend ports [list [$port getName] [$port getIoType]]
    }
  }
  set missing {}
  foreach pin $abstract {
    if {$pin ni $ports} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach port $ports {
    if {$port ni $abstract} {
      lappend extra $port
    }
  }
  if {[llength $missing] || [llength $extra]} {
    stop "the abstract and the netlist differ: pins not among the ports [llength $missing]\
      (first: [lindex $missing 0]), ports not among the pins [llength $extra] (first: [lindex $extra 0])"
  }
  set with_supply [expr {[info exists ::env(SUPPLY)] && $::env(SUPPLY)}]
  if {$with_supply && [lsort $supply_ports] ne [lsort $supply]} {
    stop "the netlist with supply pins has the supply ports {$supply_ports}, the abstract {$supply}"
  }
  if {!$with_supply && [llength $supply_ports]} {
    stop "the netlist without supply pins has the supply ports {$supply_ports}"
  }
  if {![llength [$block getInsts]]} {
    stop "$::env(NETLIST) has no instance"
  }
  figure instances [llength [$block getInsts]]
  figure pins [llength $abstract] [llength $supply]
  figure done
  close $figures
  exit 0
}

# The constraints on the routed database as write_sdc gives them: the delivered SDC, or the project's SDC as
# sign-off reads it after the tree
if {$::env(STEP) eq "constraints"} {
  require {SIDE LIBS ODB SDC WORK_DIR}
  suppress_msg 1212
  foreach file $::env(LIBS) {
    if {[catch {read_liberty $file} message]} {
      stop "cannot read $file: $message"
    }
  }
  read_db $::env(ODB)

  if {$::env(SIDE) eq "delivered"} {
    read_delivered $::env(SDC)
  } elseif {$::env(SIDE) eq "project"} {
    require {SPEF HELPER CHECKOUT}
    read_spef $::env(SPEF)

    # Sign-off leaves out a latency on a pin, puts no load on a supply port and propagates every clock
    rename ::sta::set_clock_latency_cmd ::sta::checked_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
      if {$pin eq "NULL"} {
        ::sta::checked_clock_latency_cmd $clock $pin {*}$args
      }
    }
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
      rename ::sta::set_$command ::sta::checked_$command
      proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} {
          ::sta::checked_%s $port {*}$args
        }
      } $command]
    }
    source $::env(HELPER)
    set ::clock_tree_built 1
    cd $::env(CHECKOUT)
    if {[catch {uplevel #0 [list source $::env(SDC)]} message]} {
      stop "cannot read $::env(SDC) after the tree: $message"
    }
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  } else {
    stop "SIDE is neither delivered nor project"
  }
  write_sdc -no_timestamp $::env(WORK_DIR)/constraints.sdc
  figure clocks [llength [all_clocks]]
  figure done
  close $figures
  exit 0
}

if {$::env(STEP) ne "timing"} {
  stop "STEP is neither layout, constraints nor timing"
}
require {NETLIST MODE CORNER LIBS MODEL SPEF SDC WORK_DIR}
set corner $::env(CORNER)

# The kit's Liberty has timing groups on output ports, reported for every file
suppress_msg 1212

foreach file $::env(LIBS) {
  if {[catch {read_liberty $file} message]} {
    stop "cannot read $file: $message"
  }
}
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes $level]} {
  stop "$::env(NETLIST) does not link"
}
set instances [llength [get_cells *]]

if {[catch {read_spef $::env(SPEF)} message]} {
  stop "cannot read $::env(SPEF): $message"
}

# Every driver with a load has parasitics. The extraction leaves out drivers without loads (the tree's dummy loads).
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    stop "the annotation report names $name, which is not in the design"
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

set report [sta::redirect_string_begin]
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set loaded {}
set partly -1
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set partly $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $partly < 0} {
    if {[load_count $name]} {
      lappend loaded $name
    }
  }
}
if {$partly < 0} {
  stop "cannot read the annotation report"
}
if {[llength $loaded]} {
  stop "loaded drivers without parasitics in $::env(SPEF): [llength $loaded], the first [lindex $loaded 0]"
}
if {$partly} {
  stop "drivers partly annotated by $::env(SPEF): $partly"
}

read_delivered $::env(SDC)
if {![llength [all_clocks]]} {
  stop "$::env(SDC) defines no clock"
}
figure instances $instances
figure annotation $unannotated
foreach {check side} {setup max hold min} {
  figure slack $check [sta::format_time [sta::worst_slack_cmd $side] 2]
}

# The level's own model of this corner: its pins are the netlist's ports, and it has arcs
if {[catch {read_liberty $::env(MODEL)} message]} {
  stop "cannot read $::env(MODEL): $message"
}
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {$cell eq ""} {
  stop "$::env(MODEL) has no cell ${level}_$corner/$level"
}
# Bus groups and the supply pins aside, which the netlist without supply pins does not have
set names {}
foreach pin [get_lib_pins -of_objects $cell] {
  lappend names [get_name $pin]
}
set model_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {$name in {VDD VSS} || [lsearch -glob $names "$name\\\[*"] >= 0} continue
  lappend model_pins [list $name [get_property $pin direction]]
}
set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_name $port] [get_property $port direction]]
}
if {[lsort $model_pins] ne [lsort $ports]} {
  stop "the pins of $::env(MODEL) are not the netlist's ports ([llength $model_pins] pins, [llength $ports] ports)"
}
set arcs [llength [$cell timing_arc_sets]]
if {!$arcs} {
  stop "$::env(MODEL) has no timing arc"
}
figure model [llength $model_pins] $arcs
figure done
close $figures
