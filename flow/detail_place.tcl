source flow/setup.tcl
load_stage $build/7_repair.odb
routing_layers

detailed_placement
optimize_mirroring

# Legalizing moves the buffers that repair left over partitions and macros into the channels, which costs the long
# paths again: one more setup pass on the legal placement, then legalize what it changed.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/8_place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/8_place_paths.txt
report_design_area

save_stage 8_place
