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
