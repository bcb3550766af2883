# The top after global placement: the steps of every level (post_global_place.tcl: scan chains by placement,
# supplies of the new buffers, legal macros), then a buffer between each input port and the logic it meets
#
# The flow buffers the ports before global placement, when the scan inputs reach no flop yet; once the chains are
# stitched they meet their chain's first flop directly. Run T7 as routed failed sign-off's port buffer item at
# scan_in[132] and scan_in[133], where no hold buffer had landed on that hop. port_buffers.tcl puts a buffer of
# PORT_BUFFER_CELL beside the first cell of each such input; detailed placement legalises it.
source [file join [file dirname [info script]] post_global_place.tcl]
# The chains were stitched in the database after the stage's last estimate; the resizer refuses to insert a buffer
# on parasitics that no longer match the netlist (EST-0104, which stopped the first make signoff of this flow here)
estimate_parasitics -placement
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] supply_nets.tcl]
