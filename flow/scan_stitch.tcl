source flow/setup.tcl
source flow/plan.tcl
load_stage $build/5_global_place.odb
if {$level eq "bank"} {
  source flow/spares.tcl
}
if {$level eq "top"} {
  source flow/top_places.tcl
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# Drop what drove a scan output in the RTL (a tie, perhaps behind a buffer) once nothing else reads it.
proc drop_unread {net} {
  while {$net ne "NULL"} {
    set readers 0
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr readers
      }
    }
    if {$readers || [llength [$net getBTerms]]} {
      return
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || [llength [$driver getITerms]] > 4} {
      return
    }
    set next NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set next [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

# scan flops by clock domain
set domains {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "[$inst getName]: no clock port behind its clock pin"
  }
  dict lappend domains $port $inst
}
set plan [dict get $scan_chains $level]
foreach port [dict keys $domains] {
  if {![dict exists $plan $port]} {
    error "scan flops on $port, which has no chain in the plan"
  }
}

# A partition's flops are ordered in bands across the block, alternating direction. The top's logic lies in channels
# round the bank, and a band there would cross the bank, which leaves no horizontal track, so the top's flops are
# ordered round the ring of channels instead: the south channel west to east, the east channel and the channel
# between the east tiles (out along its lower half and back along its upper), the north channel east to west, then the
# west side likewise, north to south. Each flop gets a sort key {leg position detour step}.
proc ring_key {x y} {
  global ring
  dict with ring {
    if {$y < $south} {
      return [list 0 $x 0 0]
    }
    if {$y > $north} {
      return [list 2 [expr {-$x}] 0 0]
    }
    set mid [expr {($gap_low + $gap_high) / 2}]
    if {$x > $east} {
      if {$x > $east_tiles && $y >= $gap_low && $y <= $gap_high} {
        return [list 1 $gap_low 1 [expr {$y < $mid ? $x : 2 * $die_x - $x}]]
      }
      return [list 1 $y 0 0]
    }
    if {$x < $west_tiles && $y >= $gap_low && $y <= $gap_high} {
      return [list 3 [expr {-$gap_high}] 1 [expr {$y > $mid ? -$x : $x - 2 * $die_x}]]
    }
    return [list 3 [expr {-$y}] 0 0]
  }
}
# Global placement may leave a flop over a partition; it is keyed where legalization will take it, just past the
# partition's nearest edge.
proc ring_point {x y} {
  global partition_boxes
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set best [lindex [lsort -real -index 0 [list [list [expr {$x - $x0}] [expr {$x0 - 0.5}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + 0.5}] $y] [list [expr {$y - $y0}] $x [expr {$y0 - 0.5}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + 0.5}]]]] 0]
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}
proc ring_compare {a b} {
  foreach i {0 1 2 3} {
    set u [lindex $a $i]
    set v [lindex $b $i]
    if {$u < $v} {
      return -1
    }
    if {$u > $v} {
      return 1
    }
  }
  return 0
}
if {$level eq "top"} {
  set boxes {}
  set partition_boxes {}
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $partitions} {
      set box [$inst getBBox]
      dict lappend boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
        [microns [$box yMax]]]
      lappend partition_boxes [lindex [dict get $boxes $name] end]
    }
  }
  if {[llength [dict get $boxes dce_bank]] != 1 || [llength [dict get $boxes dce_tile]] != 4} {
    error "the top's scan ring needs one bank and four tiles"
  }
  lassign [lindex [dict get $boxes dce_bank] 0] bank_x0 bank_y0 bank_x1 bank_y1
  set tile_y0 {}
  set tile_y1 {}
  set tile_x1 {}
  set tile_x0 {}
  foreach box [dict get $boxes dce_tile] {
    lassign $box x0 y0 x1 y1
    lappend tile_y0 $y0
    lappend tile_y1 $y1
    if {$x1 < $bank_x0} {
      lappend tile_x1 $x1
    } else {
      lappend tile_x0 $x0
    }
  }
  set ys [lsort -real [concat $tile_y0 $tile_y1]]
  # the channels between the tiles of a side lie between the lower tiles' tops and the upper tiles' bottoms
  set ring [dict create south $bank_y0 north $bank_y1 east $bank_x1 west $bank_x0 \
    west_tiles [tcl::mathfunc::max {*}$tile_x1] east_tiles [tcl::mathfunc::min {*}$tile_x0] \
    gap_low [lindex $ys 3] gap_high [lindex $ys 4] die_x [microns [[[block] getDieArea] xMax]]]
  puts "scan ring: $ring"
}

# Cut each domain's order into equal chains.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
dict for {port bits} $plan {
  if {![dict exists $domains $port]} {
    error "no scan flops on $port"
  }
  set keyed {}
  foreach inst [dict get $domains $port] {
    lassign [$inst getLocation] x y
    if {$level eq "top"} {
      lappend keyed [list [ring_key {*}[ring_point [microns $x] [microns $y]]] $inst]
    } else {
      set band [expr {int([microns $y] / $scan_band)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list [list $band $key 0 0] $inst]
    }
  }
  set order {}
  foreach entry [lsort -command ring_compare -index 0 $keyed] {
    lappend order [lindex $entry 1]
  }
  set count [llength $order]
  set chains [llength $bits]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $order $first $last]

    # A chain must not end on a synchronizer's first stage: move the last such flop one place in.
    for {set i [expr {[llength $members] - 1}]} {$i > 0} {incr i -1} {
      if {![regexp $synchronizer_first_stage [string map {\\ {}} [[lindex $members $i] getName]]]} {
        break
      }
    }
    if {$i != [llength $members] - 1} {
      set members [concat [lrange $members 0 [expr {$i - 1}]] [lrange $members [expr {$i + 1}] end] \
        [list [lindex $members $i]]]
    }

    # scan input through a buffer of its own, beside the port
    set in [[block] findBTerm scan_in\[$bit\]]
    set buffer [odb::dbInst_create [block] $buffer_master scan_in_buffer_$bit]
    set previous [odb::dbNet_create [block] scan_in_net_$bit]
    [$buffer findITerm A] connect [port_net scan_in\[$bit\]]
    [$buffer findITerm Y] connect $previous
    set pin_box [[lindex [$in getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED

    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN] [$inst getName]_scan]
    }

    # scan output through a buffer of its own, beside the port
    set out [[block] findBTerm scan_out\[$bit\]]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} {
      drop_unread $old
    }
    set buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$bit]
    set out_net [odb::dbNet_create [block] scan_out_net_$bit]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $out connect $out_net
    set pin_box [[lindex [$out getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan chain $bit on $port: [llength $members] flops"
  }
}
global_connect

save_stage 6_stitch
