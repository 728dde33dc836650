source flow/setup.tcl
load_built_stage $build/10_hold.odb
routing_layers

# At the top, repair during the incremental global route stopped on an edge usage of 65535 (GRT-0228) with the tree
# builder's non-default rules on 354 clock nets. With the rules taken off, the stage finished with no overflow.
if {$level eq "top"} {
  foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

file mkdir $build/reports
global_route -congestion_report_file $build/reports/11_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Setup against the routed estimate, then the changed nets are routed again.
global_route -start_incremental
set wire_limit {}
if {$level eq "top"} {
  set wire_limit {-max_wire_length 100}
}
repair_design -slew_margin 10 -cap_margin 10 {*}$wire_limit
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/11_congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# At the top, the repair's own estimate ended at +6.2 ps in the first full pass, and the global route after it read
# -67.0 ps: the long nets between the channels were rerouted on other layers. There, up to two more rounds repair
# against the new route while setup is missed. The partitions ended their first round at +5.1 ps (tile) and +5.0
# ps (bank).
if {$level eq "top"} {
  for {set round 2} {$round <= 3 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {incr round} {
    puts "global route: setup repair, round $round"
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10 {*}$wire_limit
    repair_timing -setup -setup_margin 10 -repair_tns 100
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/11_congestion_incremental_$round.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 11_grt
