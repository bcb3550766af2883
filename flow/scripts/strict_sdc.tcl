# Platform settings, then strict name lookup
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# OpenSTA only warns when a name in a constraint matches nothing, and the constraint is then dropped
# without a trace. We stop the stage instead, so a renamed register can never loosen the SDC.
if {[info commands ::sta::sta_warn_lenient] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      utl::error STA $id "$message (an SDC name that matches nothing)"
    }
    ::sta::sta_warn_lenient $id $message
  }
}
