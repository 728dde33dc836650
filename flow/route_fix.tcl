# The top's last violations, on the routed database of the routed hold stage (13_eco), by an ECO that routes only
# what it changes. 13_eco routes the whole block again, and in the third pass the top came out of it with hold
# -7.5 ps at FF on scan inputs behind the sequencer's descriptor gates, setup -6.5 ps at SS on scan_out[2] and four
# pins over the slew limit at SS. This stage reads the extracted wires of 13_eco at SS and FF, repairs slew, setup and
# hold in that order with small margins, places only new and resized cells, removes the wires of the nets whose pins
# changed or whose cells moved, and routes those alone; every other wire stays as routed. The partitions end at 13_eco.
set role fast
source flow/setup.tcl
set fix_from [expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "13_eco"}]
set fix_to [expr {[info exists ::env(FIX_TO)] ? $::env(FIX_TO) : "14_fix"}]
load_stage_corners $build/$fix_from.odb
routing_layers

set spef $build/${fix_from}_after.spef
if {![file exists $spef]} {
  error "route fix: no $spef"
}
proc read_extracted {} {
  global spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_extracted
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports -quiet {clk_core clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
read_sdc $sdc
read_extracted

proc report_state {label} {
  puts "route fix $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
report_state before

# cells as they stand: name, master and place
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [[block] getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $terms]
}

# Clock slew. Sign-off bounds the slew at every clock pin to 60 ps at TT. The top's leaves are bound by their wires,
# whose slew at TT is about nine tenths of that at SS here. A clock net whose pins read over 60 ps at SS on the
# extracted wires has its driving buffer moved to the mean place of its loads, since the tree can leave a leaf's
# buffer at its branch point: on the top of the sequencer's START refusal, clkbuf_1_1__f_clktap_net_37 stood 14 to 19
# um from its 15 clock gates in the result unit, 77.7 ps at SS, and the largest buffer there still read 68.7 ps. Then,
# on the placement estimate of the moved wires, the buffer is sized up a step at a time while its pins read over 50
# ps, the margin covering the routed wire's detours. The driver is then new or moved to the ECO's placement and
# routing below, which route its nets again. With no such net, the stage is as before.
set clock_slew_bound 60.0
set clock_slew_aim 50.0
set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set clock_nets {}
foreach inst [[block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set clock_nets [[$clock_pin getNet] getName] [$clock_pin getNet]
  }
}
set slow_clock_nets {}
dict for {name net} $clock_nets {
  set slew [clock_net_slew $net]
  if {$slew <= $clock_slew_bound} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "route fix: clock net %s, %.1f ps at SS, has no buffer to move or size" $name $slew]
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  lassign [$driver getLocation] old_x old_y
  set x [expr {round($sum_x / $loads - [[$driver getMaster] getWidth] / 2)}]
  set y [expr {round($sum_y / $loads - [[$driver getMaster] getHeight] / 2)}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts [format "route fix: clock net %s, %.1f ps at SS: %s moved from (%.2f, %.2f) to the mean of its %d loads (%.2f,\
    %.2f)" $name $slew [$driver getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] $loads \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend slow_clock_nets $net
}
if {[llength $slow_clock_nets]} {
  estimate_parasitics -placement
  foreach net $slow_clock_nets {
    set driver [net_driver $net]
    set slew [clock_net_slew $net]
    set first $slew
    while {$slew > $clock_slew_aim &&
        [regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[RL])$} [[$driver getMaster] getName] -> size flavour]} {
      set step [lsearch -exact $buffer_steps $size]
      if {$step < 0 || $step == [llength $buffer_steps] - 1} {
        break
      }
      replace_cell [get_cells [$driver getName]] [lindex $buffer_steps [expr {$step + 1}]]$flavour
      set slew [clock_net_slew $net]
    }
    puts [format "route fix: clock net %s, %.1f ps at SS placed, %.1f ps driven by %s" [$net getName] $first $slew \
      [[$driver getMaster] getName]]
    if {$slew > $clock_slew_aim} {
      puts "route fix: clock net [$net getName] keeps its placed slew over $clock_slew_aim ps"
    }
  }
  # the resized drivers' nets are estimated again, and the extracted wires read again for the rest
  estimate_parasitics -placement
  read_extracted
}
puts "route fix: [llength $slow_clock_nets] clock nets over $clock_slew_bound ps at SS"

# Useful skew on the routed tree. The top's registers sit 600 to 800 ps down the tree, on taps whose paths share
# little beyond the trunk's first buffers, so the 5% early and late derates alone move a path between two taps by
# up to 70 ps against the placement estimate that balanced them. A leaf net whose registers miss setup at SS, while
# every register on it keeps the delay (and 10 ps) on its outputs and at FF keeps hold on its D inputs, gets delay
# buffers between its driver and its registers, as the tree's balance adds them ahead of a tap. Scan inputs are left
# to the hold repair below, since their shift paths keep hundreds of ps of setup. In the fourth pass the routed top
# missed setup on tile 1's field registers, whose outputs kept 545.8 ps into the tile.
set skew_buffer BUFx4_ASAP7_75t_L
set skew_target 5.0
set skew_step 25.0
set skew_margin 10.0
set skew_count 0
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}
# A leaf's registers and every pin it drives, the tree's dummy loads (cells whose output is left open) among them;
# empty if it drives anything else.
proc leaf_loads {net} {
  set registers {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
      lappend registers $inst
    } elseif {[regexp {^(INV|BUF|CKINV)} $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
    } else {
      puts "route fix: [$net getName] reaches [$inst getName] ($master)"
      return {}
    }
    lappend pins $pin
  }
  return [list $registers $pins]
}
set needed {}
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $skew_target] {
  set pin [get_property $end endpoint]
  set port [get_ports -quiet [get_full_name $pin]]
  if {[llength $port]} {
    continue
  }
  # only a register's D input; clock gate enables and scan inputs are left to the repair
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set want [expr {$skew_target - [get_property $end slack]}]
  if {![dict exists $needed $net] || [dict get $needed $net] < $want} {
    dict set needed $net $want
  }
}
dict for {net want} $needed {
  set name [$net getName]
  lassign [leaf_loads $net] registers loads
  if {![llength $registers]} {
    puts "route fix: skew on $name not taken, it reaches a cell that is not a scan register"
    continue
  }
  set room 1e9
  set hold 1e9
  foreach inst $registers {
    foreach output {QN Q} {
      if {[$inst findITerm $output] ne "NULL" && [[$inst findITerm $output] getNet] ne "NULL"} {
        set room [expr {min($room, [pin_slack [get_pins [$inst getName]/$output] max])}]
      }
    }
    set hold [expr {min($hold, [pin_slack [get_pins [$inst getName]/D] min])}]
  }
  # As many buffers as the miss wants, or as the outputs' room and the hold at D allow; at FF a buffer delays about
  # half as much as at SS.
  set count [expr {min(int(ceil($want / $skew_step)), int(floor(($room - $skew_margin) / $skew_step)),
    int(floor(($hold - 5.0) / (0.6 * $skew_step))))}]
  if {$count < 1} {
    puts [format "route fix: skew on %s not taken: %.1f ps wanted, outputs keep %.1f ps, hold at D %.1f ps" $name \
      $want $room $hold]
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x y
  set feed $name
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $skew_buffer -net $feed -load_pins $loads \
      -location [list [expr {[ord::dbu_to_microns $x] + $i + 1.0}] [ord::dbu_to_microns $y]] \
      -buffer_name skew_${fix_to}_$skew_count -net_name skew_net_${fix_to}_$skew_count
    set feed [[[lindex $registers 0] findITerm CLK] getNet]
    if {[$feed getName] eq $name} {
      error "route fix: insert_buffer left $name on [[lindex $registers 0] getName]"
    }
    $feed setSigType CLOCK
    set feed [$feed getName]
    incr skew_count
  }
  puts [format "route fix: %d delay buffers ahead of %s (%d registers): %.1f ps wanted, outputs keep %.1f ps, hold at D\
    %.1f ps" $count $name [llength $registers] $want $room $hold]
}
puts "route fix: $skew_count delay buffers for useful skew"
if {$skew_count} {
  report_worst_slack -max -digits 1
}

# Margins are small: the wires that stay keep their extracted delays, and the new ones are short. The partitions'
# views are written for a 150 ps edge at their inputs, so no net of the top may deliver a slower one; an SDC cannot
# name a macro's pin, so the bound covers the whole top here, after routing, where it costs only the nets over it.
set_max_transition 150 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 3 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 4 -setup_margin 0} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "route fix: repair stopped at its buffer limit ($message)"
}
source flow/hold_patch.tcl
patch_hold 4 4 0

# Only new and resized cells are placed; the rest are locked around the placement.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again: new nets, nets whose pins changed, and nets on a cell that is new, resized or moved
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set terms {}
  set moved 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    lappend terms $name/[[$iterm getMTerm] getName]
    if {[dict exists $touched $name]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $terms]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}

# Held wires with a cut end on a pin of their own net at a gcell line stop the router's third pass with DRT-1231
# (the first 14_fix of the fourth pass stopped so at u_result.g_fifo[1].g_entry[29].entry[1]/SI), so those nets are
# routed again too.
set lefs [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
foreach partition $partitions {
  lappend lefs $::env(VIEW_DIR)/$partition.lef
}
write_def $build/${fix_to}_cuts.def
set cut_nets [exec python3 eco/cut_ends.py --def $build/${fix_to}_cuts.def --lef {*}$lefs]
file delete $build/${fix_to}_cuts.def
set cut_count 0
foreach line [split $cut_nets "\n"] {
  set fields [split $line " "]
  set net [[block] findNet [lindex $fields 0]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    puts "route fix: cut on [join [lrange $fields 1 end]], net [$net getName] routed again"
    odb::dbWire_destroy [$net getWire]
    incr cut_count
    incr rerouted
  }
}
puts "route fix: [dict size $touched] cells new, resized or moved; $rerouted nets to route again ($cut_count for cut\
  ends)"

# The new nets are routed among the held wires, whose tracks stay taken, so a channel mouth can be one track short
# where the round's buffers stand (GRT-0116). Global routing goes on with them and leaves them to the detailed router,
# and the stage fails unless the router ends with no violation.
file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/${fix_to}_congestion.rpt -verbose

detailed_route -droute_end_iter 64 -output_drc $build/reports/${fix_to}_drc.rpt -verbose 1
source flow/route_violations.tcl
set drc_count [routing_violations $build/reports/${fix_to}_drc.rpt]
if {$drc_count} {
  error "route fix: $drc_count routing violations left ($build/reports/${fix_to}_drc.rpt)"
}
puts "route fix: no routing violation left"

# saved before the check, since extraction drops the router's patches
save_stage $fix_to
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${fix_to}_after.spef
set spef $build/${fix_to}_after.spef
read_extracted
read_sdc $sdc
read_extracted
report_state after
