source flow/setup.tcl
load_stage $build/6_stitch.odb
routing_layers
estimate_parasitics -placement

# Slew and load keep a fifth of their limits in hand for the wire that routing adds over the placement estimate.
repair_design -slew_margin 20 -cap_margin 20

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
