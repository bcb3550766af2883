# Synchronizer instances for the scan swap

# slang keeps one module per instance and names it after the instance path (sync$lane.u_fifo.u_write_pointer_sync),
# so the flattened flop names of each synchronizer start with that path.
set modules [tee -q -s result.string select -list-mod {sync$*}]
if {[string trim $modules] eq ""} {
  error "no instance of the sync wrapper found below $::env(DESIGN_NAME)"
}

set listing [open $::env(RESULTS_DIR)/sync_instances.txt w]
foreach module [lsort [split [string trim $modules] "\n"]] {
  puts $listing [string range $module [expr {[string first . $module] + 1}] end]
}
close $listing
