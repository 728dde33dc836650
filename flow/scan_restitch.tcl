# The top's chains again, once the tree is built, sourced by flow/top_cts.tcl with the block in memory. The stitch
# after global placement follows the ring of channels, so a chain hops between registers of different clock leaves
# and taps wherever they lie side by side, and every such hop took hold buffers against the 5% derates on the
# unshared part of the tree. Here each chain's registers are grouped by the clock net at their clock pins, groups keep
# the ring order of their members, and a hop that still leaves a leaf goes through a lockup latch, transparent while
# the launching register's clock is low, so that the next register takes the data half a period later.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "scan restitch: no DLLx1_ASAP7_75t_R"
}

# A chain's registers from its scan_in buffer on, following each QN to the SI that it reaches, through the repeaters
# that placement put on long hops.
proc hop_target {net} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return $inst
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [hop_target [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc ordered_chain {bit} {
  set in_buffer [[block] findInst scan_in_buffer_$bit]
  set out_buffer [[block] findInst scan_out_buffer_$bit]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "scan restitch: chain $bit has no scan_in or scan_out buffer"
  }
  set order {}
  set next [hop_target [[$in_buffer findITerm Y] getNet]]
  while {$next ne "NULL"} {
    if {[llength $order] > 100000} {
      error "scan restitch: chain $bit does not end"
    }
    lappend order $next
    set next [hop_target [[$next findITerm QN] getNet]]
  }
  if {![llength $order]} {
    error "scan restitch: chain $bit holds no register"
  }
  return $order
}

# Drop a repeater that no longer drives anything, and the ones ahead of it.
proc drop_dead {net} {
  set dropped 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    set readers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr readers
      }
    }
    if {$readers || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $dropped
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
  return $dropped
}

proc hop_lengths {order} {
  set total 0.0
  set long 0
  set previous {}
  foreach inst $order {
    lassign [$inst getLocation] x y
    if {[llength $previous]} {
      set length [microns [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]]
      set total [expr {$total + $length}]
      if {$length > 100} {
        incr long
      }
    }
    set previous [list $x $y]
  }
  return [format "%.0f um of hops, %d over 100 um" $total $long]
}

set group_span 50.0
set lockups 0
set dropped 0
foreach {port bits} [dict get $scan_chains $level] {
  set order {}
  foreach bit $bits {
    lappend order {*}[ordered_chain $bit]
  }
  set domain 0
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port [$inst findITerm CLK]] eq $port} {
      incr domain
    }
  }
  if {$domain != [llength $order] || [llength [lsort -unique $order]] != $domain} {
    error "scan restitch: the chains on $port hold [llength $order] registers, the domain $domain"
  }

  # Groups by clock leaf, in the order of their members' place on the ring. A leaf whose registers lie apart
  # (a gate's few registers along two channels) is split where a member stands more than group_span um from the
  # leaf's previous one on the ring, so that no hop between groups crosses the die.
  set groups {}
  set last_place {}
  set part {}
  set index 0
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    if {![dict exists $part $leaf]} {
      dict set part $leaf 0
    } else {
      lassign [dict get $last_place $leaf] last_x last_y
      if {[microns [expr {abs($x - $last_x) + abs($y - $last_y)}]] > $group_span} {
        dict incr part $leaf
      }
    }
    dict set last_place $leaf [list $x $y]
    dict lappend groups [list $leaf [dict get $part $leaf]] [list $index $inst]
    incr index
  }
  # The ring starts and ends in the south-west corner, so a group there can hold both ends of the order: it is
  # keyed by its median member, which lies at one end, where a mean would put it across the die.
  set keyed {}
  dict for {leaf members} $groups {
    set indices [lsort -integer [lmap member $members {lindex $member 0}]]
    lappend keyed [list [lindex $indices [expr {[llength $indices] / 2}]] $leaf]
  }
  # Each group is taken forward or backward along the ring, whichever starts nearer the last register taken.
  set regrouped {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set members [lmap member [dict get $groups [lindex $entry 1]] {lindex $member 1}]
    if {[llength $regrouped]} {
      lassign [[lindex $regrouped end] getLocation] x y
      lassign [[lindex $members 0] getLocation] first_x first_y
      lassign [[lindex $members end] getLocation] last_x last_y
      if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
        set members [lreverse $members]
      }
    }
    lappend regrouped {*}$members
  }

  puts "scan restitch: $port, stitched by place [hop_lengths $order], by clock leaf [hop_lengths $regrouped]"

  # old hops undone
  set old_nets {}
  foreach inst $regrouped {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  foreach bit $bits {
    set input [[[block] findInst scan_out_buffer_$bit] findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
  }

  set count [llength $regrouped]
  set chains [llength $bits]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $regrouped $first $last]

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

    set previous [[[block] findInst scan_in_buffer_$bit] findITerm Y]
    set previous_inst NULL
    set chain_lockups 0
    foreach inst $members {
      set feed [$previous getNet]
      if {$previous_inst ne "NULL"} {
        set from_clock [[$previous_inst findITerm CLK] getNet]
        # A synchronizer's first stage takes no latch after it: it must feed one register of its own clock and
        # nothing else (sign-off's crossings check), and the latch on the first stage's hop is a second load. With
        # latches there, the third run's sign-off failed crossings on u_regport.u_status_sync.meta[3] and [4] and
        # u_regport.u_done_sync.meta[7]. Such a hop keeps its hold buffers, as in release 1.0.
        set from_synchronizer [regexp $synchronizer_first_stage [string map {\\ {}} [$previous_inst getName]]]
        if {$from_clock ne [[$inst findITerm CLK] getNet] && !$from_synchronizer} {
          set latch [odb::dbInst_create [block] $lockup_master scan_lockup_$lockups]
          set latch_net [odb::dbNet_create [block] scan_lockup_net_$lockups]
          [$latch findITerm D] connect $feed
          [$latch findITerm CLK] connect $from_clock
          [$latch findITerm Q] connect $latch_net
          lassign [$previous_inst getLocation] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          set feed $latch_net
          incr lockups
          incr chain_lockups
        }
      }
      [$inst findITerm SI] connect $feed
      set previous [$inst findITerm QN]
      if {[$previous getNet] eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_scan]
        $previous connect $net
      }
      set previous_inst $inst
    }
    [[[block] findInst scan_out_buffer_$bit] findITerm A] connect [$previous getNet]
    puts "scan restitch: chain $bit on $port, [llength $members] flops, $chain_lockups lockup latches"
  }
  foreach net [lsort -unique $old_nets] {
    if {$net ne "NULL"} {
      incr dropped [drop_dead $net]
    }
  }
}
puts "scan restitch: $lockups lockup latches, $dropped repeaters dropped"
