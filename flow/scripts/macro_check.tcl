# Macro legality: fixed, inside the core, on the manufacturing grid, clear of each other and of placement
# blockages

set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    utl::warn FLW 907 "macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 908 "macro $name leaves the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 909 "macro $name is off the manufacturing grid"
    incr faults
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      utl::warn FLW 915 "macro $name lies in a placement blockage"
      incr faults
    }
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] >= 0} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::warn FLW 910 "macros $name and [$other getName] overlap"
      incr faults
    }
  }
}
if {$faults} {
  utl::error FLW 911 "$faults macro placement faults"
}
puts "Macro check: [llength $macros] macros legal"
