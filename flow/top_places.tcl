# reset copies beside the partitions
# Each copy stands just outside its partition's rst_n pin, so that only the copy's clock-to-output and a short wire
# lie outside the partition's 300 ps reset budget. Legalization later moves it by a site or two.
set gap 1.0
foreach {register partition} {core_rst_bank_n u_bank core_rst_tile0_n u_tile0 core_rst_tile1_n u_tile1
    core_rst_tile2_n u_tile2 core_rst_tile3_n u_tile3} {
  set copy [[block] findInst "$register\$_DFF_P_"]
  set block_inst [[block] findInst $partition]
  if {$copy eq "NULL" || $block_inst eq "NULL"} {
    error "reset copies: no $register or no $partition"
  }
  set pin [$block_inst findITerm rst_n]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "reset copies: $partition/rst_n has no shape"
  }
  set x [microns $x]
  set y [microns $y]
  set box [$block_inst getBBox]
  set edges [list [list [expr {$x - [microns [$box xMin]]}] west] [list [expr {[microns [$box xMax]] - $x}] east] \
    [list [expr {$y - [microns [$box yMin]]}] south] [list [expr {[microns [$box yMax]] - $y}] north]]
  set side [lindex [lsort -real -index 0 $edges] 0 1]
  set master [$copy getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  switch $side {
    west {set x [expr {[microns [$box xMin]] - $gap - $width}]; set y [expr {$y - $height / 2}]}
    east {set x [expr {[microns [$box xMax]] + $gap}]; set y [expr {$y - $height / 2}]}
    south {set x [expr {$x - $width / 2}]; set y [expr {[microns [$box yMin]] - $gap - $height}]}
    north {set x [expr {$x - $width / 2}]; set y [expr {[microns [$box yMax]] + $gap}]}
  }
  $copy setLocation [dbu $x] [dbu $y]
  $copy setPlacementStatus PLACED
  puts [format "reset copy %s beside %s/rst_n on its %s edge at (%.2f, %.2f)" $register $partition $side $x $y]
}

# the top's own copy beside the synchronizer
# Its clock leads the others by 100 ps, which only a tap near the clock root can give: drawn to the north channel, the
# copy's tap set the latest target of the balance, and every tap was delayed 120 ps.
set copy [[block] findInst {core_rst_top_n$_DFF_P_}]
set source [[block] findInst {core_rst_n$_DFF_P_}]
if {$copy eq "NULL" || $source eq "NULL"} {
  error "top places: no core reset copy or synchronizer"
}
lassign [$source getLocation] x y
$copy setLocation [expr {$x + [[$source getMaster] getWidth]}] $y
$copy setPlacementStatus PLACED
puts "top places: core_rst_top_n beside the synchronizer at ([microns $x], [microns $y])"

# synchronizers' first stages beside their second stages
# The placer drew the status synchronizer's first stages toward their core-side sources, up to 190 um from the
# register port, and clk_cfg's tree then reached 574 ps at its free registers against 178 ps behind the shadow gates.
set moved 0
foreach inst [[block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp $synchronizer_first_stage $name]} {
    continue
  }
  set second ""
  set between {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && $second eq "" && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set load [$term getInst]
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
          set second $load
        } elseif {[regexp {^(INV|BUF)} $master]} {
          lappend between $load
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {$second eq ""} {
    error "top places: no second stage behind $name"
  }
  # the inverters and buffers between the stages go along
  lassign [$second getLocation] x y
  set x [expr {$x + [[$second getMaster] getWidth]}]
  foreach cell [concat [list $inst] $between] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  incr moved
}
puts "top places: $moved synchronizer first stages beside their second stages"

# loads of a net, through inverters and buffers
proc loads_through_buffers {net between_var ports_var} {
  upvar $between_var between
  upvar $ports_var ports
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set load [$term getInst]
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          lappend between $load
          lappend next [[$load findITerm Y] getNet]
        } else {
          lappend found $term
        }
      }
      foreach term [$net getBTerms] {
        lappend ports $term
      }
    }
    set nets $next
  }
  return $found
}

# the tiles' layer fields beside their pins
# Each tile's copy of layer_start and of its fields stands just outside the tile pin that it drives, with the
# inverters and buffers between, so that the path into the tile starts at a register beside it. Their clock gate
# then goes to their centre below. In the first pass at this RTL one layer gate served all four tiles and its tree
# crossed the bank, and u_tile3/layer_wgt_half read -345.9 ps after global routing.
set fields 0
foreach inst [[block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match {u_sequencer.g_tile_fields*.tile_*} $name]} {
    continue
  }
  set between {}
  set ports {}
  set loads [loads_through_buffers [[$inst findITerm QN] getNet] between ports]
  if {[llength $loads] != 1 || [llength $ports]} {
    error "top places: $name drives [llength $loads] loads, not one partition pin"
  }
  set pin [lindex $loads 0]
  set block_inst [$pin getInst]
  if {[[$block_inst getMaster] getName] ne "dce_tile"} {
    error "top places: $name drives [[$pin getMTerm] getName] of [$block_inst getName], not a tile"
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "top places: [$block_inst getName]/[[$pin getMTerm] getName] has no shape"
  }
  set box [$block_inst getBBox]
  set edges [list [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
    [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
  set side [lindex [lsort -integer -index 0 $edges] 0 1]
  set cells [concat [list $inst] $between]
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set height [[$inst getMaster] getHeight]
  set step [dbu 1.0]
  switch $side {
    west {set x [expr {[$box xMin] - $step - $width}]; set y [expr {$y - $height / 2}]}
    east {set x [expr {[$box xMax] + $step}]; set y [expr {$y - $height / 2}]}
    south {set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $step - $height}]}
    north {set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $step}]}
  }
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  incr fields
}
if {$fields != 4 * 44} {
  error "top places: $fields tile field registers, not [expr {4 * 44}]"
}
puts "top places: $fields tile field registers beside their pins"

# the units' reset copies at the middle of their loads
# Each unit of the top has a copy of the core reset of its own; placed at the centre of the registers and gates that
# it reaches, its tree stays inside the unit. In the first pass at this RTL one copy reached the sequencer's
# descriptor gates through 861 ps of buffered wire, and their enables missed setup by 110.9 ps.
foreach register {core_rst_seq_n core_rst_act_n core_rst_wgt_n core_rst_res_n} {
  set copy [[block] findInst "$register\$_DFF_P_"]
  if {$copy eq "NULL"} {
    error "top places: no $register"
  }
  set between {}
  set ports {}
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set loads [loads_through_buffers [[$copy findITerm QN] getNet] between ports]
  if {[llength $ports]} {
    error "top places: $register reaches a port"
  }
  foreach term $loads {
    lassign [[$term getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count < 2} {
    error "top places: $register reaches $count loads"
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts [format "top places: %s at the centre of its %d loads (%.2f, %.2f)" $register $count [microns $x] [microns $y]]
}

# clock gates at the middle of their registers
# Global placement drew the sequencer's layer gate into the east channel while most of its registers lay west of the
# bank, and the gated tree then ran round the bank: those registers were clocked 344 ps behind the gate, and setup at
# u_tile3/layer_wgt_half read -766.7 ps after global routing. Each gate goes to its registers' centre, or just past
# the nearest edge of a partition that covers that point.
set partition_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gates 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set step [dbu 1.0]
      set choices [list [list [expr {$x - $x0}] [expr {$x0 - $step - [[$inst getMaster] getWidth]}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] [list [expr {$y - $y0}] $x [expr {$y0 - $step - [[$inst getMaster] getHeight]}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
      lassign [lrange [lindex [lsort -integer -index 0 $choices] 0] 1 2] x y
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr gates
}
puts "top places: $gates clock gates at their registers' centre"
