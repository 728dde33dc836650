# Hold on the routed database. Repair at 10_hold works from placement estimates, and the routed wires leave a few
# endpoints a few ps short at FF. This stage extracts the routed block and reads it at FF alone, as sign-off does. The
# SDC is read again once
# the parasitics are in, so that the port budgets count from the extracted tree, and the parasitics again after it,
# since a load set after them is not seen until then. Where hold is missed, repair adds cells, only those are placed,
# and the block is routed again. A block that meets hold is left as it is.
set role fast
source flow/setup.tcl
load_built_stage $build/12_route.odb
routing_layers

# Sign-off drives the ports with the specification's cells (clocks BUFx8, other inputs BUFx2), which the flow SDC
# leaves out for the partitions' views, so they are set here as well.
define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  global build platform sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports -quiet {clk_core clk_cfg}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  read_sdc $sdc
  read_spef $build/$name.spef
}

proc report_hold {label} {
  puts "route eco $label, FF:"
  report_worst_slack -min -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
}

extract_and_read 13_eco_before
report_hold before

# A block that keeps 1 ps of hold on its extracted wires is left as routed, since every repair here costs a whole
# routing. Repair then aims at 5 ps in a partition. At the top, where the whole clock tree is routed again with the
# block, a trial on the routed top went from -37.6 ps to -2.1 ps with a 5 ps aim, so the top aims at 10 ps.
set hold_aim [expr {$level eq "top" ? 10 : 5}]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# Extraction drops the router's patches from the database, so the routed database is copied as it was read.
if {$worst_hold >= 1} {
  puts [format "route eco: hold met (%.1f ps at worst), nothing to repair" $worst_hold]
  file copy -force $build/12_route.odb $build/13_eco.odb
  exit
}

# Only new cells move: what was placed and routed is locked around the placement, and set back after it.
set placed {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
}
set pins_before {}
foreach net [[block] getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $terms]
}
set cells_before [llength [[block] getInsts]]

global_route -start_incremental
# Setup is not read in this session; the hold buffers go on short paths, and sign-off judges setup on the result.
if {[catch {repair_timing -hold -hold_margin $hold_aim -max_utilization 85} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "route eco: repair stopped at its buffer limit ($message)"
}
if {$level eq "top"} {
  source flow/hold_patch.tcl
  patch_hold $hold_aim 6 0
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router in this OpenROAD does not route a block incrementally: with the old wires kept, its first pass rerouted
# every net over them and the run broke (checkConnectivity, then a crash). So once repair has added cells, every
# signal wire is removed and the block is routed again from the updated guides.
set added [expr {[llength [[block] getInsts]] - $cells_before}]
set changed 0
foreach net [[block] getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $terms]} {
    incr changed
  }
}
puts "route eco: $added cells added, $changed nets changed"
global_route -end_incremental
if {$added} {
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter 64 -output_drc $build/reports/13_eco_drc.rpt -verbose 1
}

# saved before the check, since extraction drops the router's patches
save_stage 13_eco
extract_and_read 13_eco_after
report_hold after
