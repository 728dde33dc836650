source flow/setup.tcl
source flow/plan.tcl
load_stage $build/8_place.odb
routing_layers

# The tree is estimated and routed on M5, which has under half the resistance that the platform assumes for clocks.
set_wire_rc -clock -layer M5

# The builder would put the SRAMs on a macro tree of their own, clocked well before the registers that feed them. Take
# their clock pins off, build the register tree, then hang each SRAM on the leaf of its own clock net nearest to it.
# At the top, the partitions' clock pins are held off as well, for the top's own trunk (flow/top_clock.tcl).
set macro_clock_pins {clk rclk wclk}
set held {}
set partition_pins {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$master getName] in $macros && [[$iterm getMTerm] getName] in $macro_clock_pins} {
      lappend held [list $iterm [$iterm getNet]]
      $iterm disconnect
    } elseif {[$master getName] in $partitions && [[$iterm getMTerm] getName] eq "clk_core"} {
      lappend partition_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $held] SRAM clock pins and [llength $partition_pins] partition clock pins held off the tree"

# Leaf buffers cluster about 20 sinks within 40 um. Tree buffers are LVT, for a short insertion delay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
if {$level eq "top"} {
  source flow/top_clock.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets
}

proc leaf_nets {net} {
  set found {}
  set drives_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] && [[$iterm getMTerm] getName] eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[leaf_nets $out]
      }
    } else {
      set drives_sinks 1
    }
  }
  if {$drives_sinks} {
    lappend found $net
  }
  return $found
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
  return {0 0}
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the same net as its nearest leaf buffer, so
# that it is clocked with that leaf's registers without loading the leaf (a leaf that took the pins as well broke
# the clock slew limit).
set memories {}
foreach entry $held {
  lassign $entry iterm root
  dict lappend memories [[$iterm getInst] getName] $entry
}
set count 0
dict for {name entries} $memories {
  lassign [lindex $entries 0] iterm root
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    foreach term [$leaf getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        lassign [[$term getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best [$term getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    foreach entry $entries {
      [lindex $entry 0] connect $root
    }
    puts "clock tree: $name on [$root getName], which has no buffer"
    continue
  }
  set buffer [odb::dbInst_create [block] [$best getMaster] clkbuf_sram_$count]
  set net [odb::dbNet_create [block] clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on its own %s beside %s, %.1f um away" $name [[$best getMaster] getName] \
    [$best getName] [microns $best_distance]]
  incr count
}
# Routed, a level-3 net of the bank's tree ran 70 um to a register at its far end, which saw 100.6 ps of clock slew
# at TT against the limit of 60; the estimate on M5 had not shown it. The bank's clock wires are cut at 40 um. The
# tile's routed tree met the limit (32.9 ps), and the top's trunk sets its own spacing.
if {$level eq "bank"} {
  repair_clock_nets -max_wire_length 40
}
global_connect

detailed_placement

# The port budgets count from the built tree's mean arrival, so the constraints are read again with the clock
# propagated.
built_constraints
file mkdir $build/reports
report_clock_skew

# Port registers more than 40 ps before the mean (estimate) go one tree level down (flow/port_balance.tcl). In the
# tile's first pass none was, and its routed port skew was 19.6 ps.
if {$level ne "top"} {
  source flow/port_balance.tcl
  balance_port_registers clk_core BUFx4_ASAP7_75t_L 40 3
}
report_worst_slack -max
report_tns

set limit {}
if {$level ne "top"} {
  set limit {-max_utilization 80}
}
repair_timing -setup -setup_margin 10 -repair_tns 100 {*}$limit
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 9_cts
