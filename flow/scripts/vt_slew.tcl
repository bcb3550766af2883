# Routed ECO: slew limits on the extracted wires met by threshold swaps alone
#
# The driver of every pin over its slew limit takes the SLVT flavour of its master, which drives the same wire with
# a sharper edge. Run T20 as routed had scan_out_buffer_97/Y at 337 ps against 320 ps at SS, and with no reroute the
# stage repaired no slew at all. A driver that is a port, a macro or a clock cell is left as it is.
set slew_swaps 0
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set slew_text [sta::redirect_string_end]

set slew_drivers [dict create]
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} continue
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {![llength $net]} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set slew_drivers [get_full_name [$driver instance]] [$driver instance]
  }
}

dict for {name inst} $slew_drivers {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} continue
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} [get_name $cell] -> base flavour]} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set clock_cell 0
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell || [[ord::get_db] findMaster ${base}_SL] eq "NULL"} continue
  replace_cell $name ${base}_SL
  incr slew_swaps
  puts "Vt slew: $name [get_name $cell] to ${base}_SL"
}
puts "Vt slew: $slew_swaps drivers to SLVT"
