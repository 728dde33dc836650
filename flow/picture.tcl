# A picture of a placed database: cell density in grey, macros and partitions in blue, soft blockages in amber and
# pins in red. openroad -exit flow/picture.tcl with PICTURE_DB and PICTURE_PNG set.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {max([$die dx], [$die dy]) / 1200.0}]
set columns [expr {int(ceil([$die dx] / $scale))}]
set rows [expr {int(ceil([$die dy] / $scale))}]

proc span {low high count} {
  global scale
  set first [expr {max(0, int(floor($low / $scale)))}]
  set last [expr {min($count - 1, int(ceil($high / $scale)) - 1)}]
  return [list $first $last]
}

# cell area in each pixel
array set filled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lassign [span [$box xMin] [$box xMax] $columns] x0 x1
  lassign [span [$box yMin] [$box yMax] $rows] y0 y1
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($scale * $scale)}]
  set share [expr {$area / (($x1 - $x0 + 1) * ($y1 - $y0 + 1))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      set key $x,$y
      set filled($key) [expr {([info exists filled($key)] ? $filled($key) : 0) + $share}]
    }
  }
}

# colour layers
array set colour {}
proc paint {box rgb} {
  global colour columns rows
  lassign [span [$box xMin] [$box xMax] $columns] x0 x1
  lassign [span [$box yMin] [$box yMax] $rows] y0 y1
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      set colour($x,$y) $rgb
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    paint [$blockage getBBox] {150 110 20}
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    paint [$inst getBBox] {40 60 150}
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      paint $box {230 40 40}
    }
  }
}

# rows of pixels, top first, as PNG
set raw ""
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  append raw \x00
  for {set x 0} {$x < $columns} {incr x} {
    if {[info exists colour($x,$y)]} {
      append raw [binary format ccc {*}$colour($x,$y)]
    } else {
      set level [expr {[info exists filled($x,$y)] ? int(min(1.0, $filled($x,$y)) * 230) + 20 : 10}]
      append raw [binary format ccc $level $level $level]
    }
  }
}
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set handle [open $::env(PICTURE_PNG) wb]
puts -nonewline $handle \x89PNG\r\n\x1a\n
puts -nonewline $handle [chunk IHDR [binary format IIccccc $columns $rows 8 2 0 0 0]]
puts -nonewline $handle [chunk IDAT [zlib compress $raw]]
puts -nonewline $handle [chunk IEND ""]
close $handle
