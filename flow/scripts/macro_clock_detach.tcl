# Before the tree: every SRAM and register-file clock pin leaves its net, so that the tree builder neither balances
# the memories against the flops nor gives them a macro tree of their own. macro_clock_attach.tcl hangs each memory
# back after the tree, on a buffer of its own at the tap that gives its scheduled offset.
# MACRO_CLOCK_MASTERS names the memory masters; their clock pins are clk, rclk and wclk.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_CLOCK_MASTERS)} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "[$inst getName]/$pin is on no net"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clocks: [llength $::macro_clock_pins] memory clock pins taken off the tree"
if {![llength $::macro_clock_pins]} {
  utl::error FLW 921 "no memory clock pin found for $::env(MACRO_CLOCK_MASTERS)"
}
