# Before clock tree synthesis
# The tree is routed on M4 and above (MIN_CLK_ROUTING_LAYER). Its wires are estimated at M5's resistance, not at the
# platform's default clock-wire figure, which is about 2.7 times M5's and would make the builder buffer for wires
# that the router does not lay.
set_wire_rc -clock -layer M5

# At the top, the SRAM clock pins leave the tree here and are hung back on buffers of their own after it
if {[info exists ::env(MACRO_CLOCK_TAPS)]} {
  source [file join [file dirname [info script]] macro_clock_detach.tcl]
}
