# Hand-off views of a routed level (handoff.mk): its netlists and abstract, or the Liberty model of one corner

proc stop {text} {
  puts "ERROR handoff_views: $text"
  exit 1
}

foreach name {VIEW LEVEL ODB OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set out $::env(OUT_DIR)
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$::env(ODB) holds [$block getName], not $level"
}

if {$::env(VIEW) eq "netlist"} {
  # Taps, fill and decaps carry no signal pin and stay out of both netlists
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v
  if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
  exit
}

if {$::env(VIEW) ne "model"} {
  stop "VIEW is neither netlist nor model"
}
foreach name {CORNER LIBS SDC SPEF WORK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
# Each corner has its own session, because with several corners loaded every model gets the slow clock-to-output
set corner $::env(CORNER)
source [file join [file dirname [info script]] strict_sdc.tcl]
foreach library $::env(LIBS) {
  read_liberty $library
}

# The model is written from the SDC less its drivers, since a driving cell on the clock port would be counted
# into every arc of the model.
set source [open $::env(SDC)]
set constraints [open $::env(WORK_DIR)/${level}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $::env(WORK_DIR)/${level}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# The derates into the model's setup and hold values, as for the lane's views in the flow
source [file join [file dirname [info script]] view_derate.tcl]
view_derate_apply $out/${level}_$corner.lib
