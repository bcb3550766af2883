# Every supply pin on its net, the cells added since the last stage included

global_connect

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::warn FLW 905 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 906 "$floating supply pins are on no net"
}
