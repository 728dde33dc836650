source flow/setup.tcl
load_stage $build/4_scan.odb

routing_layers

# Synthesis buffers go, so that placement sees the real nets and repair sizes them afresh. Every switching port gets a
# buffer of its own; the scan outputs get theirs when the chains are stitched.
remove_buffers
buffer_ports -inputs -outputs

# Target density: the cells' share of the free rows, plus 10 points for repair and hold buffers, within 0.55 to 0.80.
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set density [expr {min(0.80, max(0.55, $cell_area / $row_area + 0.10))}]
puts [format "global placement: cells %.0f um2 in rows of %.0f um2, density %.2f" $cell_area $row_area $density]

global_placement -density $density -timing_driven -routability_driven
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global_place
