source flow/setup.tcl

# Hold on the routed database. Repair at 10_hold works from placement estimates, and the routed wires leave a few
# endpoints a few ps short at FF. This stage extracts the routed block, reads the parasitics into both corners,
# repairs hold against them and places only the new cells, and the block is routed again. A block that meets hold
# there is left as it is.
load_stage_corners $build/12_route.odb
routing_layers

proc extract_into_corners {name} {
  global build platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}

proc report_both {label} {
  puts "route eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

extract_into_corners 13_eco_before
report_both before

# A block that meets hold on its extracted wires is left as routed, since every repair here costs a whole routing.
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold >= 0} {
  puts [format "route eco: hold met (%.1f ps at worst), nothing to repair" $worst_hold]
  save_stage 13_eco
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
# The stage keeps 5 ps in hand at FF for the difference between this extraction and sign-off's, and gives up no
# setup for it.
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 0 -max_utilization 85} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "route eco: repair stopped at its buffer limit ($message)"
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

extract_into_corners 13_eco_after
report_both after

save_stage 13_eco
