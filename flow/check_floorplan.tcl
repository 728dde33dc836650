# Holds a placed block to the floorplan and scan plan: utilization, keep-outs, pin sides, macros, partitions at the
# top, scan chains, routing layers and the M7 reservation. Every miss is printed and the run fails; so does a
# missing input.
source flow/setup.tcl
source flow/plan.tcl
set db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/8_place.odb"}]
set limits signoff/$design.limits.toml
set misses 0
set checked 0
proc miss {text} {
  global misses
  puts "floorplan check: $text"
  incr misses
}
proc check {condition text} {
  global checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    miss $text
  }
}
set inputs [list $db $limits $::env(TILE_OUTLINE)]
if {$level ne "tile"} {
  lappend inputs $::env(BANK_OUTLINE)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "floorplan check: missing input $file"
    exit 1
  }
}
source $::env(TILE_OUTLINE)
if {$level ne "tile"} {
  source $::env(BANK_OUTLINE)
}
read_db $db

set die [[block] getDieArea]
set core [[block] getCoreArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set tolerance 0.01
proc near {a b {within 0.01}} {
  return [expr {abs($a - $b) <= $within}]
}
proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc pin_box {term} {
  set pins [$term getBPins]
  if {![llength $pins]} {
    return {}
  }
  return [box_um [[lindex $pins 0] getBBox]]
}
proc pin_layer {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}
proc bits {pattern} {
  set found {}
  foreach term [[block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend found $term
    }
  }
  return $found
}
proc edge_of {term} {
  global width height tolerance
  lassign [pin_box $term] x0 y0 x1 y1
  if {$x0 <= $tolerance} {
    return west
  } elseif {$x1 >= $width - $tolerance} {
    return east
  } elseif {$y0 <= $tolerance} {
    return south
  } elseif {$y1 >= $height - $tolerance} {
    return north
  }
  return inside
}

# outline and utilization
check {[near $width [expr {$level eq "tile" ? $tile_width : ($level eq "bank" ? $bank_width : $width)}]]} \
  "die width $width differs from the outline"
check {[near $height [expr {$level eq "tile" ? $tile_height : ($level eq "bank" ? $bank_height : $height)}]]} \
  "die height $height differs from the outline"
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set percent [expr {100 * $utilization}]
puts [format "floorplan check: %s %.3f x %.3f um, utilization %.1f%%" $design $width $height $percent]
switch $level {
  tile {
    check {$utilization >= $tile_utilization - 0.03 && $utilization <= $tile_utilization + 0.10} \
      [format "utilization %.1f%% strays from the planned %.0f%%" $percent [expr {100 * $tile_utilization}]]
  }
  bank {
    check {$utilization >= $bank_utilization - 0.03 && $utilization <= $bank_utilization + 0.10} \
      [format "utilization %.1f%% strays from the planned %.0f%%" $percent [expr {100 * $bank_utilization}]]
  }
  top {
    check {abs($width / $height - $engine_aspect) <= $width_grid / $height} \
      [format "the engine's aspect %.4f:1 is not %.1f:1" [expr {$width / $height}] $engine_aspect]
    set row_area 0.0
    foreach row [[block] getRows] {
      set row_area [expr {$row_area + [microns [[$row getBBox] dx]] * [microns [[$row getBBox] dy]]}]
    }
    check {$cell_area / $row_area <= 0.70} [format "the channels are %.0f%% full" [expr {100 * $cell_area / $row_area}]]
  }
}

# macros and their keep-outs
set macro_insts {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $macros} {
    lappend macro_insts $inst
  }
}
set soft {}
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  }
}
foreach inst $macro_insts {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set edge [expr {$pins_west ? $x0 - $macro_halo : $x1 + $macro_halo}]
  set found 0
  foreach box $soft {
    lassign $box bx0 by0 bx1 by1
    set inner [expr {$pins_west ? $bx1 : $bx0}]
    if {[near $inner $edge 0.06] && $by0 <= $y0 + 0.06 && $by1 >= $y1 - 0.06 && $bx1 - $bx0 >= 0.5} {
      set found 1
    }
  }
  check {$found} "$name has no room kept for hold buffers along its pin edge"
  foreach row [[block] getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < $x1 + $macro_halo - $tolerance && $rx1 > $x0 - $macro_halo + $tolerance &&
        $ry0 < $y1 + $macro_halo - $tolerance && $ry1 > $y0 - $macro_halo + $tolerance} {
      miss "row [$row getName] runs within the halo of $name"
      break
    }
  }
}
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
switch $level {
  tile {
    check {[llength $macro_insts] == 3} "the tile has [llength $macro_insts] macros, not 3"
    foreach inst $macro_insts {
      set name [$inst getName]
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      check {[$inst getOrient] eq "R0"} "$name is [$inst getOrient]: its pins must face west"
      if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        check {$x1 >= $core_right - 1.0 && $y1 >= $core_top - 1.0} "$name is not in the north-east corner"
      } else {
        check {$x0 >= $width / 2 && $y0 <= $core_bottom + 0.1} "$name is not in the south-east corner"
      }
    }
  }
  bank {
    check {[llength $macro_insts] == 8} "the bank has [llength $macro_insts] macros, not 8"
    set south {}
    set north {}
    foreach inst $macro_insts {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {$y0 <= $core_bottom + 0.1} {
        lappend south [list $x0 $inst]
      } elseif {$y1 >= $core_top - 0.5} {
        lappend north [list $x0 $inst]
      } else {
        miss "[$inst getName] stands on neither the north nor the south edge"
      }
    }
    foreach row {south north} expected {{MY R0 MY R0} {R180 MX R180 MX}} {
      set sorted [lsort -real -index 0 [set $row]]
      check {[llength $sorted] == 4} "the $row row holds [llength $sorted] macros, not 4"
      set orients {}
      foreach entry $sorted {
        lappend orients [[lindex $entry 1] getOrient]
      }
      check {$orients eq $expected} "the $row row is oriented $orients, not $expected"
      foreach {left right} [lmap entry $sorted {lindex $entry 1}] {
        set channel [expr {[microns [[$right getBBox] xMin]] - [microns [[$left getBBox] xMax]]}]
        check {[near $channel $bank_pin_channel 0.1]} \
          [format "the pin channel between %s and %s is %.2f um, not %.1f" [$left getName] [$right getName] $channel \
          $bank_pin_channel]
      }
    }
  }
}

# pins
set supply_layer [expr {$level eq "top" ? "M7" : "M6"}]
set step_names {}
foreach pattern $step_patterns {
  foreach term [bits $pattern] {
    lappend step_names [$term getName]
  }
}
proc step_tile {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    set base [regsub {\[\d+\]$} $name {}]
    set count [llength [bits "${base}\\\[*"]]
    return [expr {$bit / ($count / 4)}]
  }
  return 0
}
foreach term [[block] getBTerms] {
  set name [$term getName]
  if {![llength [$term getBPins]]} {
    miss "$name is not placed"
    continue
  }
  if {[$term getSigType] in {POWER GROUND}} {
    check {[pin_layer $term] eq $supply_layer} "supply pin $name is on [pin_layer $term], not $supply_layer"
    continue
  }
  set edge [edge_of $term]
  set is_step [expr {$name in $step_names}]
  switch $level {
    tile {
      if {$is_step} {
        lassign [pin_box $term] x0 y0 x1 y1
        check {$edge eq "west" && $y1 <= $height / 4} "step pin $name is not low on the west edge"
      } else {
        check {$edge eq "north"} "pin $name is on the $edge edge, not the north"
      }
    }
    bank {
      if {$is_step} {
        set tile [step_tile $name]
        set side [expr {$tile % 2 ? "east" : "west"}]
        lassign [pin_box $term] x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        set span [expr {$step_base + ([llength $step_names] / 4 - 1) * $pin_pitch}]
        set low [expr {$tile < 2 ? $height - $tile_height + $step_base : $tile_height - $span}]
        set high [expr {$tile < 2 ? $height - $tile_height + $span : $tile_height - $step_base}]
        set low [expr {$low - 0.05}]
        set high [expr {$high + 0.05}]
        check {$edge eq $side && $y >= $low && $y <= $high} \
          "step pin $name of tile $tile is not on the $side edge at that tile's height"
      } elseif {[string match fill_* $name]} {
        check {$edge eq "north"} "pin $name is on the $edge edge, not the north"
      } else {
        check {$edge eq "south"} "pin $name is on the $edge edge, not the south"
      }
    }
    top {
      if {[string match act_* $name] || [string match wgt_* $name]} {
        check {$edge eq "north"} "pin $name is on the $edge edge, not the north"
      } else {
        check {$edge eq "south"} "pin $name is on the $edge edge, not the south"
      }
    }
  }
}

# partitions at the top: corners, orientations, channels and the step pins facing the bank
if {$level eq "top"} {
  set placement {u_tile0 {MY west north} u_tile1 {R0 east north} u_tile2 {R180 west south} u_tile3 {MX east south}}
  set bank_inst [[block] findInst u_bank]
  check {$bank_inst ne "NULL"} "no u_bank"
  lassign [box_um [$bank_inst getBBox]] bx0 by0 bx1 by1
  check {[$bank_inst getOrient] eq "R0"} "u_bank is [$bank_inst getOrient], not R0"
  check {$height - $by1 <= 12.0 && $by0 <= 12.0} "the north or south channel is wider than 12 um"
  dict for {name plan} $placement {
    lassign $plan orient side end
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      miss "no $name"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check {[$inst getOrient] eq $orient} "$name is [$inst getOrient], not $orient"
    check {$side eq "west" ? $x0 <= 0.5 : $x1 >= $width - 0.5} "$name is not on the $side side"
    check {$end eq "north" ? $y1 >= $by1 - 0.01 : $y0 <= $by0 + 0.01} "$name is not at the $end end"
    set channel [expr {$side eq "west" ? $bx0 - $x1 : $x0 - $bx1}]
    check {$channel > 0 && $channel <= 12.0} [format "the channel beside %s is %.2f um" $name $channel]
    set tile [string index $name end]
    set faced 0
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {![string match step_* $pin]} {
        continue
      }
      incr faced
      lassign [box_um [$term getBBox]] px0 py0 px1 py1
      set facing [expr {$side eq "west" ? [near $px1 $x1 0.3] : [near $px0 $x0 0.3]}]
      check {$facing} "$name/$pin does not face the bank"
      check {abs(($py0 + $py1) / 2 - $height / 2) <= $tile_gap / 2 + 16.0} "$name/$pin is far from the engine's middle"
    }
    check {$faced == 144} "$name has $faced step pins, not 144"
  }

  # the bank's step pins at the heights of the tiles' own
  foreach term [$bank_inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {![string match step_* $pin] || [$term getNet] eq "NULL"} {
      continue
    }
    lassign [box_um [$term getBBox]] px0 py0 px1 py1
    set matched 0
    foreach other [[$term getNet] getITerms] {
      if {[$other getInst] eq $bank_inst} {
        continue
      }
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {[[$other getInst] getMaster] eq [[[block] findInst u_tile0] getMaster] && [near $oy0 $py0 0.05]} {
        set matched 1
      }
    }
    if {!$matched && [llength [[$term getNet] getITerms]] == 2} {
      miss "u_bank/$pin does not meet its tile's pin at the same height"
    }
  }
}

# scan chains

# scan flops whose scan input a net reaches, straight or through buffers
proc scan_loads {net {depth 0}} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]
    if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $cell]} {
      lappend found $inst
    } elseif {$depth < 8 && [$term isInputSignal] && [string match BUF* $cell]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set found [concat $found [scan_loads $next [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

# whether a net reaches an instance pin, straight or through buffers
proc reaches_pin {net instance pin {depth 0}} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$inst getName] eq $instance && [[$term getMTerm] getName] eq $pin} {
      return 1
    }
    if {$depth < 8 && [$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [reaches_pin $next $instance $pin [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# whether a net reaches a port, straight or through buffers
proc reaches_port {net port {depth 0}} {
  if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] $port] >= 0} {
    return 1
  }
  if {$depth > 8} {
    return 0
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [reaches_port $next $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set chain_plan [dict get $scan_chains $level]
set in_chain {}
set scan_flops 0
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
dict for {port chain_bits} $chain_plan {
  set lengths {}
  foreach bit $chain_bits {
    set in [[block] findBTerm scan_in\[$bit\]]
    set out [[block] findBTerm scan_out\[$bit\]]
    if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
      miss "chain $bit has no scan_in or scan_out"
      continue
    }
    set net [$in getNet]
    set length 0
    set last ""
    set domains {}
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] != 1} {
        if {[llength $next] > 1} {
          miss "chain $bit forks into [llength $next] scan inputs"
        }
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $in_chain [$inst getName]]} {
        miss "chain $bit loops back through [$inst getName]"
        break
      }
      dict set in_chain [$inst getName] $bit
      incr length
      set last $inst
      dict set domains [clock_port [$inst findITerm CLK]] 1
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    check {$net ne "NULL" && [reaches_port $net scan_out\[$bit\]]} "chain $bit does not reach scan_out\[$bit\]"
    check {[dict keys $domains] eq [list $port]} "chain $bit runs on [dict keys $domains], not $port alone"
    if {$last ne ""} {
      check {![regexp $synchronizer_first_stage [string map {\\ {}} [$last getName]]]} \
        "chain $bit ends on a synchronizer's first stage, [$last getName]"
    }
    puts "floorplan check: chain $bit on $port, $length flops"
    lappend lengths $length
  }
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= 1} "the chains on $port differ in length by $spread"
  }
}
check {[dict size $in_chain] == $scan_flops} "[expr {$scan_flops - [dict size $in_chain]}] scan flops are in no chain"
if {$level eq "top"} {
  foreach {instance bits} {u_tile0 {0 1} u_tile1 {2 3} u_tile2 {4 5} u_tile3 {6 7} u_bank {8 9}} {
    foreach bit $bits local {0 1} {
      set port_net [[[block] findBTerm scan_in\[$bit\]] getNet]
      set joined [expr {$port_net ne "NULL" && [reaches_pin $port_net $instance scan_in\[$local\]]}]
      check {$joined} "scan_in\[$bit\] does not reach $instance/scan_in\[$local\]"
    }
  }
}

# routing layers: the flow's, the locked limits' and the layout's
set handle [open $limits]
set text [read $handle]
close $handle
if {![regexp {top_layer\s*=\s*"(M\d)"} $text -> limit_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(M\d)"} $text -> limit_supply]} {
  miss "$limits gives no routing layers"
} else {
  check {$routing_top_layer eq $limit_layer} "the flow routes to $routing_top_layer, the limits to $limit_layer"
  check {$supply_layer eq $limit_supply} "the supply pins are on $supply_layer, the limits want $limit_supply"
}
set top_number [string range $routing_top_layer 1 end]
foreach term [[block] getBTerms] {
  if {[llength [$term getBPins]] && [string range [pin_layer $term] 1 end] > $top_number} {
    miss "pin [$term getName] is on [pin_layer $term], above $routing_top_layer"
  }
}
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [string range [[$wire getTechLayer] getName] 1 end] > $top_number} {
        miss "[$net getName] has supply wiring on [[$wire getTechLayer] getName], above $routing_top_layer"
        break
      }
    }
  }
}

# M7 reservation
set m7 [[[ord::get_db] getTech] findLayer M7]
set reserved {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [box_um $box]
  }
}
if {$level eq "top"} {
  set blocked 0.0
  foreach box [lsort -real -index 0 $reserved] {
    lassign $box x0 y0 x1 y1
    set blocked [expr {$blocked + $x1 - $x0}]
    check {$y0 <= 0.0 && $y1 >= $height} "the M7 reservation at x $x0 does not span the engine"
    set phase [expr {fmod($x0 + 1e-6, $m7_period)}]
    check {$phase < 0.002} "the M7 reservation at x $x0 is off its $m7_period um pattern"
  }
  set share [expr {$blocked / $width}]
  check {abs($share - 1.0 / 3) <= 0.01} \
    [format "the M7 reservation covers %.1f%% of the tracks, not a third" [expr {100 * $share}]]
  foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
          continue
        }
        lassign [box_um $wire] wx0 wy0 wx1 wy1
        foreach box $reserved {
          lassign $box x0 y0 x1 y1
          if {$wx0 < $x1 && $wx1 > $x0} {
            miss [format "%s has an M7 strap at x %.3f in the reserved tracks" [$net getName] $wx0]
            break
          }
        }
      }
    }
  }
} else {
  check {![llength $reserved]} "a partition carries M7 obstructions"
}

puts "floorplan check: $checked checks, $misses misses"
exit [expr {$misses > 0}]
