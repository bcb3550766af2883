# Flops for the scan swap

# Paths of the sync wrapper instances, as synthesis listed them
proc sync_prefixes {} {
  set listing [open $::env(RESULTS_DIR)/sync_instances.txt]
  set paths [split [string trim [read $listing]] "\n"]
  close $listing
  return [lmap path $paths { string cat $path . }]
}

# Plain DFFHQN flops split into those to swap and the synchronizer flops that stay
proc scan_split {block} {
  set prefixes [sync_prefixes]
  set swap {}
  set keep {}
  foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set synchronizer 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set synchronizer 1
        break
      }
    }
    if {$synchronizer} {
      lappend keep $inst
    } else {
      lappend swap $inst
    }
  }
  return [list $swap $keep]
}

# SDFH twin of a DFFHQN master, same drive and threshold voltage
proc scan_master {master} {
  regsub {^DFFHQN} [$master getName] SDFH name
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "no scan twin $name for [$master getName]"
  }
  return $twin
}
