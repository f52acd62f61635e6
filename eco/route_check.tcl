# the violations that the detailed router's report of the stepping route lists. the router ends
# its passes with violations left when it reaches its last iteration, and the nets then count as
# routed: the top's stepping on euphonium-route-16 ended with 824 after 64 passes. a report
# that cannot be read fails.
proc route_violations {report} {
  if {![file readable $report]} {
    error "route_check: no router report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
