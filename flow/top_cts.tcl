# Not part of the flow: the top's chains by clock leaf after the tree, with flow/scan_restitch.tcl. They run at
# commit 9b435bc (make top-gds there), where the tree stage calls them.
source flow/setup.tcl
source flow/plan.tcl
load_built_stage $build/9_cts.odb
routing_layers

# The chains by clock leaf, on the built tree. A hop between groups can run along a channel, and the lockup latch
# that drives it has the drive of a small flop, so long hops get repeaters as at 7_repair; setup is then repaired
# again as after the tree.
source flow/scan_restitch.tcl
global_connect
detailed_placement
estimate_parasitics -placement

# Only the nets at the scan inputs and outputs are repaired here. Repaired whole, the block took a repeater on the result unit's
# reset copy, whose net then zigzagged across the die after later repairs and missed setup by 80.8 ps after 14_fix.
set hop_nets {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern pin} {SDFH* SI DLL* D DLL* Q BUF* A} {
    if {[string match $pattern $master] && ($pin ne "A" || [string match scan_out_buffer_* [$inst getName]])} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set hop_nets [$net getName] 1
      }
    }
  }
}
set held {}
foreach net [[block] getNets] {
  if {![dict exists $hop_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators

save_stage 9_cts
