# After global placement: scan chains by placement, supplies of the new buffers, and legal macros
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] supply_nets.tcl]
source [file join [file dirname [info script]] macro_check.tcl]
