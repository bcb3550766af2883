# After the floorplan: scan swap, then the constraint checks on the scan netlist
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] constraint_check.tcl]
