# The violations in a report of detailed_route -output_drc, counted by the line that opens each. The report's other
# lines are indented, so a line that neither opens a violation nor is indented or empty stops the count: a report
# written in another form never reads as clean. flow/route_fix.tcl fails on any violation left; make
# route-violations-faults runs the count on tests/cases/route_violations.
proc routing_violations {file} {
  if {![file exists $file]} {
    error "routing violations: no report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {$line ne "" && ![regexp {^\s} $line]} {
      error "routing violations: $file: unparsed line: $line"
    }
  }
  return $count
}
