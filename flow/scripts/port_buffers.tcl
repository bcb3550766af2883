# A buffer between every input port and the logic it reaches
#
# Each input port whose net reaches a standard cell other than a buffer gets a buffer of PORT_BUFFER_CELL beside that
# cell; clock ports and ports that reach only macro pins are left as they are. The top sources this after its scan
# chains are stitched (tracker_post_global_place.tcl).
set block [ord::get_db_block]
set port_buffers 0
# Ports that carry a clock of the constraints, whatever the net's type at this stage
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $clock_ports [$bterm getName]]} continue
  set loads {}
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[string match CORE* [$master getType]] && ![string match BUF* [$master getName]]} {
      set logic 1
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  if {!$logic} continue
  set dbu [$block getDbUnitsPerMicron]
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ plain
  set name ${plain}_port_buffer
  set pins {}
  foreach load $loads {
    lappend pins [sta::find_pin $load]
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [sta::find_net [$net getName]] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
  incr port_buffers
}
puts "Port buffers: $port_buffers inserted"
