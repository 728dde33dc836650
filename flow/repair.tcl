source flow/setup.tcl
load_stage $build/6_stitch.odb
routing_layers
estimate_parasitics -placement

# Slew and load keep a fifth of their limits in hand for the wire that routing adds over the placement estimate. At
# the top, where the sequencer's static layer fields and the weight buses run 180 to 260 um along the channels to two
# tiles each, the first routed top's sign-off read up to 466 ps of slew at SS (limit 320) on 80 such drivers, which
# the estimates had put under the limit: there, wires longer than 100 um get repeaters whatever the estimate.
set wire_limit {}
if {$level eq "top"} {
  set wire_limit {-max_wire_length 100}
}
repair_design -slew_margin 20 -cap_margin 20 {*}$wire_limit

# Setup at the slow corner, aiming 20 ps past zero for what the tree and routing take back. A partition stops short of
# 80% utilization; the top's utilization is mostly its partitions, so it has no such cap.
set limit {}
if {$level ne "top"} {
  set limit {-max_utilization 80}
}
repair_timing -setup -setup_margin 20 -repair_tns 100 {*}$limit
report_worst_slack -max
report_tns

save_stage 7_repair
