# make route-violations-faults: the routing-violation count of flow/route_fix.tcl on its three cases
source flow/route_violations.tcl
set cases tests/cases/route_violations
set failed 0
foreach {name want} {one.rpt 1 clean.rpt 0} {
  set got [routing_violations $cases/$name]
  if {$got != $want} {
    puts "route violations: $name counts $got, not $want"
    set failed 1
  } else {
    puts "route violations: $name counts $got, as it must"
  }
}
if {[catch {routing_violations $cases/other_form.rpt} message]} {
  puts "route violations: other_form.rpt stops the count ($message), as it must"
} else {
  puts "route violations: other_form.rpt was counted as $message"
  set failed 1
}
if {[catch {routing_violations $cases/missing.rpt} message]} {
  puts "route violations: a missing report stops the count, as it must"
} else {
  puts "route violations: a missing report was counted"
  set failed 1
}
if {$failed} {
  error "route violations: the count is wrong on its cases"
}
