source flow/setup.tcl
load_stage_corners $build/9_cts.odb
routing_layers

report_worst_slack -min
report_worst_slack -max

# Hold at both corners with 10 ps in hand for routing, keeping setup where it is. BUFx2 is the delay cell, since the
# platform's HB delay cells are barred with the other fractional drives.
set limit {}
if {$level ne "top"} {
  set limit {-max_utilization 85}
}
# Repair stops with RSZ-0060 once it has added its share of buffers. The stage then goes on with what it has, and
# the hold that is left shows in the reports below and at sign-off.
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 {*}$limit} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold: repair stopped at its buffer limit ($message)"
}
if {$level eq "top"} {
  source flow/hold_patch.tcl
  patch_hold 10 6
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -min
report_worst_slack -max
report_tns

save_stage 10_hold
