# Retired: not part of the build. The routed ECO of run T21 sourced this script (commit 2d8165d, from
# macro_clock_vt.tcl, vt_swap.tcl and vt_hold.tcl). constraints/tracker_flow.sdc now gives the same pins their setup
# uncertainty from the floorplan on, so the flow no longer needs it. It reads the ECO's SDC from RESULTS_DIR.
#
# Setup uncertainty back on clock pins that carry a hold uncertainty of their own
#
# In OpenSTA a pin's clock uncertainty replaces its clock's for both checks, so a pin given only -hold has no setup
# uncertainty at all. constraints/tracker_flow.sdc gave the 2,256 registers behind the lane outputs 23 ps of hold
# uncertainty on their pins, and until it also gave them -setup, every flow timer from the floorplan on timed their
# setup without core_clk's 30 ps: run T20's routed ECO read +14.6 ps at u_config.response_value[15], where sign-off
# reads -15.4 ps on the same arrival. The flow's SDC still lacks the -setup lines, so the routed ECO puts them back
# here, with the setup uncertainty of the pin's clock. A pin with its own -setup line is left as it is.
# The memory clock step and the routed ECO of the top source this, each session once
if {[info exists ::setup_uncertainty_restored]} {
  return
}
set ::setup_uncertainty_restored 1
set sdc_file $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "6_1_fill.sdc"}]
set clock_setup [dict create]
set hold_pins [dict create]
set setup_pins [dict create]
set stream [open $sdc_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
    dict set clock_setup $clock $value
  } elseif {[regexp {^set_clock_uncertainty -hold \S+ \[get_pins \{(.*)\}\]$} $line -> pin]} {
    dict set hold_pins $pin 1
  } elseif {[regexp {^set_clock_uncertainty -setup \S+ \[get_pins \{(.*)\}\]$} $line -> pin]} {
    dict set setup_pins $pin 1
  }
}
close $stream

# The pins are grouped by value first: a constraint set between two clock queries sends the timer back over the
# whole clock network
set restored 0
set groups [dict create]
dict for {pin _} $hold_pins {
  if {[dict exists $setup_pins $pin]} continue
  set value 0
  foreach clock [get_property [get_pins $pin] clocks] {
    set name [get_name $clock]
    if {[dict exists $clock_setup $name] && [dict get $clock_setup $name] > $value} {
      set value [dict get $clock_setup $name]
    }
  }
  if {$value > 0} {
    dict lappend groups $value $pin
  }
}
dict for {value pins} $groups {
  set_clock_uncertainty -setup $value [get_pins $pins]
  incr restored [llength $pins]
}
puts "Setup uncertainty: $restored clock pins given their clock's setup uncertainty again"
