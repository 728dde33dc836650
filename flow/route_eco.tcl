# Hold on the routed database. Repair at 10_hold works from placement estimates, and the routed wires leave a few
# endpoints a few ps short at FF. This stage extracts the routed block and reads it at FF alone, as sign-off does. The
# SDC is read again once
# the parasitics are in, so that the port budgets count from the extracted tree, and the parasitics again after it,
# since a load set after them is not seen until then. Where hold is missed, repair adds cells, only those are placed,
# and the block is routed again. A block that meets hold is left as it is.
#
# At the top, the stage reads SS beside FF, and repairs slew and setup on the extracted wires before hold. In the
# first routed top, hold repair at FF alone put five buffers on the core reset's stem, and sign-off read -94.6 ps of
# setup at SS from it to four clock-gate enables, and 80 drivers over the slew limit at SS that the global-route
# estimate had put under it. The top has no generated clock, so the two corners' clock latencies do not mix.
set role fast
source flow/setup.tcl
if {$level eq "top"} {
  load_stage_corners $build/12_route.odb
} else {
  load_built_stage $build/12_route.odb
}
routing_layers

# Sign-off drives the ports with the specification's cells (clocks BUFx8, other inputs BUFx2), which the flow SDC
# leaves out for the partitions' views, so they are set here as well.
define_process_corner -ext_model_index 0 X
proc read_extracted {file} {
  global level
  if {$level eq "top"} {
    read_spef -corner slow $file
    read_spef -corner fast $file
  } else {
    read_spef $file
  }
}
proc extract_and_read {name} {
  global build platform sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_extracted $build/$name.spef
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports -quiet {clk_core clk_cfg}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  read_sdc $sdc
  read_extracted $build/$name.spef
}

proc report_hold {label} {
  global level
  puts "route eco $label, FF:"
  report_worst_slack -min -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  if {$level eq "top"} {
    puts "route eco $label, SS:"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 10 -format end -digits 1
    report_check_types -max_slew -max_capacitance -violators
  }
}

extract_and_read 13_eco_before
report_hold before

# A block that keeps 1 ps of hold on its extracted wires is left as routed, since every repair here costs a whole
# routing. Repair then aims at 5 ps in a partition. At the top, where the whole clock tree is routed again with the
# block, a trial on the routed top went from -37.6 ps to -2.1 ps with a 5 ps aim, so the top aims at 10 ps.
set hold_aim [expr {$level eq "top" ? 10 : 5}]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set top_met 1
if {$level eq "top"} {
  set top_met [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0 && [sta::max_slew_violation_count] == 0 && \
    [sta::max_capacitance_violation_count] == 0}]
}
# Extraction drops the router's patches from the database, so the routed database is copied as it was read.
if {$worst_hold >= 1 && $top_met} {
  puts [format "route eco: hold met (%.1f ps at worst), nothing to repair" $worst_hold]
  file copy -force $build/12_route.odb $build/13_eco.odb
  exit
}

# Only new and resized cells move: the others are locked around the placement, and set back after it. A partition
# only adds hold buffers, so its cells are locked before the repair.
set masters {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
proc lock_unchanged {} {
  global masters
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && \
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  return $locked
}
if {$level ne "top"} {
  set placed [lock_unchanged]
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

# At the top, setup repair in the global router's incremental mode stopped with GRT-0703 (no segment at a pin) on
# the routed block, so there the repairs work from placement estimates of the changed nets and the block is routed
# globally again afterwards.
if {$level ne "top"} {
  global_route -start_incremental
}
# In a partition, setup is not read in this session; the hold buffers go on short paths, and sign-off judges setup on
# the result. At the top, slew, load and long wires are repaired as at global routing, and setup with 5 ps in hand,
# before hold, which then keeps the setup slack that is left.
# The top's utilization counts its partitions, so it has no cap, as at 10_hold (with one of 85%, hold repair stopped
# at once with RSZ-0050 once the long wires had their repeaters).
set hold_args {-max_utilization 85}
if {$level eq "top"} {
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
  repair_timing -setup -setup_margin 5 -repair_tns 100
  set hold_args {-setup_margin 0}
}
if {[catch {repair_timing -hold -hold_margin $hold_aim {*}$hold_args} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "route eco: repair stopped at its buffer limit ($message)"
}
if {$level eq "top"} {
  source flow/hold_patch.tcl
  patch_hold $hold_aim 6 0
  set placed [lock_unchanged]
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
set resized 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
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
puts "route eco: $added cells added, $resized resized, $changed nets changed"
if {$level ne "top"} {
  global_route -end_incremental
}
if {$added || $resized} {
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$level eq "top"} {
    global_route -congestion_report_file $build/reports/13_eco_congestion.rpt -verbose
  }
  detailed_route -droute_end_iter 64 -output_drc $build/reports/13_eco_drc.rpt -verbose 1
}

# saved before the check, since extraction drops the router's patches
save_stage 13_eco
extract_and_read 13_eco_after
report_hold after
