source flow/setup.tcl
set stage $::env(REPORT_STAGE)
set reports $build/reports
file mkdir $reports

# functional constraints at the slow corner, placement parasitics
read_db $build/$stage.odb
load_timing
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -format end > $reports/${stage}_func_ends.txt
report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint -fields {fanout capacitance slew} \
  -digits 1 > $reports/${stage}_func_paths.txt

# congestion after a global route
routing_layers
global_route -allow_congestion -verbose -congestion_report_file $reports/${stage}_congestion.rpt
write_def $reports/$stage.def
