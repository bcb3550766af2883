# Constraint checks: every endpoint timed, every register clocked once, no loop, no blanket exception

if {![check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]} {
  utl::error FLW 904 "check_setup found badly clocked paths or a loop"
}

# Every endpoint timed. Outputs named in UNTIMED_OUTPUTS, which a hardened block drives through a pin that its
# view has no arc to yet, are listed and left.
set allowed [expr {[info exists ::env(UNTIMED_OUTPUTS)] ? [split $::env(UNTIMED_OUTPUTS)] : {}}]
set untimed 0
set report [open $::env(REPORTS_DIR)/untimed_endpoints.txt w]
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach endpoint [lrange $error 1 end] {
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $endpoint]} {
        set known 1
      }
    }
    puts $report "$endpoint[expr {$known ? " (UNTIMED_OUTPUTS)" : ""}]"
    if {!$known} {
      utl::warn FLW 917 "unconstrained endpoint $endpoint"
      incr untimed
    }
  }
}
close $report
if {$untimed} {
  utl::error FLW 904 "$untimed unconstrained endpoints"
}

# An exception whose endpoints matched nothing, or lost them, covers a whole clock. Every exception of this
# project that starts from a clock names its endpoints, so one without -to or -through is a fault.
set written $::env(OBJECTS_DIR)/constraint_check.sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path).*-from \[get_clocks} $line]
      && ![regexp -- {-(to|through) } $line]} {
    utl::error FLW 913 "exception without endpoints: [string range $line 0 120]"
  }
}
