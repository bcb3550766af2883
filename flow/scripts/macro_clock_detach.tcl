# Before the tree: the memories' clock pins and the lanes' core_clk pins leave their nets, so that the tree builder
# balances the top's own registers only. macro_clock_attach.tcl hangs each of them back after the tree, on a buffer
# of its own at the tap that gives its scheduled offset.
#
# Memories: MACRO_CLOCK_MASTERS names the SRAM and register-file masters; their clock pins are clk, rclk and wclk.
# Left on the net, the builder would balance them against the flip-flops or give them a macro tree of their own.
#
# Lanes: LANE_CLOCK_MASTER names the lane partition's master and LANE_CLOCK_PIN its clock pin. Left on the net, the
# builder puts each lane pin in its macro tree among the clock gates and then delays the whole register tree to the
# latest lane pin plus the insertion delay that the lane's view declares. In run T5 that was 85 delay buffers; with
# the lane pins taken off, a rerun of T5's tree step left 53 and gave the top's registers 83 ps less mean and 72 ps
# less maximum arrival.
set block [ord::get_db_block]

# Takes PIN of every instance of a master in MASTERS off its net; returns {instance pin net} for each
proc clock_detach {block masters pins} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni $pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 920 "[$inst getName]/$pin is on no net"
      }
      lappend taken [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
  return $taken
}

set ::macro_clock_pins [clock_detach $block $::env(MACRO_CLOCK_MASTERS) {clk rclk wclk}]
puts "Macro clocks: [llength $::macro_clock_pins] memory clock pins taken off the tree"
if {![llength $::macro_clock_pins]} {
  utl::error FLW 921 "no memory clock pin found for $::env(MACRO_CLOCK_MASTERS)"
}

set ::lane_clock_pins {}
if {[info exists ::env(LANE_CLOCK_MASTER)]} {
  set ::lane_clock_pins [clock_detach $block $::env(LANE_CLOCK_MASTER) $::env(LANE_CLOCK_PIN)]
  puts "Lane clocks: [llength $::lane_clock_pins] lane $::env(LANE_CLOCK_PIN) pins taken off the tree"
  if {![llength $::lane_clock_pins]} {
    utl::error FLW 926 "no $::env(LANE_CLOCK_PIN) pin found on $::env(LANE_CLOCK_MASTER)"
  }
}
