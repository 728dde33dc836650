source flow/setup.tcl
source flow/plan.tcl
load_physical
load_timing
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc

# area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "area: cells %.1f um2 (flops as scan flops), macros %.1f um2" $cell_area $macro_area]

# outline
switch $level {
  tile {
    set area [expr {($cell_area + $macro_area) / $tile_utilization}]
    set height [snap [expr {sqrt($area / $tile_aspect)}] $height_grid $height_offset]
    set width [snap [expr {$area / $height}] $width_grid $width_offset]
  }
  bank {
    source $::env(TILE_OUTLINE)
    set height [expr {2 * $tile_height + $tile_gap}]
    set ram_width [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
    set least [expr {4 * $ram_width + 2 * $bank_pin_channel + 2 * $bank_edge + $bank_pair_gap}]

    # The engine is 1.5:1, and the bank takes the width that the tiles and side channels leave. The tile's aspect is
    # chosen so that this width holds the bank near its planned utilization.
    set engine_height [expr {$height + 2 * $edge_channel}]
    set engine_width [snap [expr {$engine_aspect * $engine_height}] $width_grid $width_offset]
    set width [expr {$engine_width - 2 * $core_margin_x - 2 * $tile_width - 2 * $side_channel}]
    if {$width < $least} {
      error "the bank's width of $width um is below the $least um that its macro rows need"
    }
  }
  top {
    source $::env(TILE_OUTLINE)
    source $::env(BANK_OUTLINE)
    set width [expr {2 * $core_margin_x + 2 * $tile_width + 2 * $side_channel + $bank_width}]
    set height [expr {$bank_height + 2 * $edge_channel}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
set free_utilization [expr {100 * $cell_area / ($width * $height - $macro_area)}]
puts [format "outline: %.3f x %.3f um, utilization %.1f%%, cells in the area left by the macros %.1f%%" $width $height \
  $utilization $free_utilization]
initialize_floorplan -die_area [list 0 0 $width $height] -site asap7sc7p5t \
  -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$width - $core_margin_x}]
set core_top [expr {$height - $core_margin_y}]

# macros
proc macro_size {master} {
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# The strip along a macro's pin edge is kept free of placed logic by a soft blockage, which the legalizer may still
# fill. It is wide enough for five BUFx2 on each switching input at half density, the hold buffers that the inputs
# will need; tied inputs need none.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_area [expr {[microns [$hold_buffer getWidth]] * [microns [$hold_buffer getHeight]]}]
proc keep_pin_room {inst} {
  global macro_halo hold_buffer_area
  set inputs 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  set room [expr {5 * $inputs * $hold_buffer_area / (0.5 * ($y1 - $y0))}]
  if {[$inst getOrient] in {R0 MX}} {
    set left [expr {$x0 - $macro_halo - $room}]
  } else {
    set left [expr {$x1 + $macro_halo}]
  }
  set blockage [odb::dbBlockage_create [block] [dbu $left] [dbu $y0] [dbu [expr {$left + $room}]] [dbu $y1]]
  $blockage setSoft
  puts [format "%s: %d inputs, %.2f um kept beside the pins" [$inst getName] $inputs $room]
}

# Locations snap to the rows and sites, and place_macro then moves the macro onto the tracks of its pins.
proc put_macro {inst x y orient} {
  global core_left core_bottom
  set x [expr {$core_left + 0.054 * round(($x - $core_left) / 0.054)}]
  set y [expr {$core_bottom + 0.27 * round(($y - $core_bottom) / 0.27)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  keep_pin_room $inst
}

switch $level {
  tile {
    # Weight buffer in the north-east corner, partial sums in the south-east, all pins facing west. They stand 0.27 um
    # in from the core's edge, room for place_macro to move them onto their pins' tracks within the core.
    lassign [macro_size [[ord::get_db] findMaster fakeram_256x64]] ram_width ram_height
    lassign [macro_size [[ord::get_db] findMaster fakeregfile_128x64]] file_width file_height
    set ram [instances_of fakeram_256x64]
    set files [instances_of fakeregfile_128x64]
    put_macro [lindex $ram 0] [expr {$core_right - $ram_width - 0.27}] [expr {$core_top - $ram_height - 0.27}] R0
    put_macro [lindex $files 0] [expr {$core_right - $file_width - 0.27}] $core_bottom R0
    put_macro [lindex $files 1] [expr {$core_right - 2 * $file_width - $tile_file_channel}] $core_bottom R0
  }
  bank {
    # Two rows of four along the north and south edges, in pairs whose pin edges face a shared channel. The north row
    # is flipped, so that every macro's address and control pins lie next to the middle band.
    lassign [macro_size [[ord::get_db] findMaster fakeram_256x128]] ram_width ram_height
    set rams [instances_of fakeram_256x128]
    set pair_width [expr {2 * $ram_width + $bank_pin_channel}]
    set gap [expr {$width - 2 * $bank_edge - 2 * $pair_width}]
    set second_pair [expr {$bank_edge + $pair_width + $gap}]
    set columns [list $bank_edge [expr {$bank_edge + $ram_width + $bank_pin_channel}] $second_pair \
      [expr {$second_pair + $ram_width + $bank_pin_channel}]]
    set row_bottom $core_bottom
    set row_top [expr {$core_top - $ram_height - 0.27}]
    set south {MY R0 MY R0}
    set north {R180 MX R180 MX}
    foreach column $columns orient $south inst [lrange $rams 0 3] {
      put_macro $inst $column $row_bottom $orient
    }
    foreach column $columns orient $north inst [lrange $rams 4 7] {
      put_macro $inst $column $row_top $orient
    }
  }
  top {
    # tiles in the corners, each with its step pins toward the bank near the engine's middle
    set tiles {}
    foreach inst [instances_of dce_tile] {
      dict set tiles [$inst getName] $inst
    }
    set bank_inst [lindex [instances_of dce_bank] 0]
    set north_y [expr {$edge_channel + $bank_height - $tile_height}]
    set west_x $core_margin_x
    set east_x [expr {$width - $core_margin_x - $tile_width}]
    # The bank's x is snapped to 0.432 um, the common grid of the sites and of the M3 and M5 tracks, so that its pins
    # on the north and south edges lie on the top's tracks: at 100.44 um they were half an M5 pitch off, and the
    # router found no access point for u_bank/clk_core (DRT-0073). The west channel grows and the east one shrinks by
    # 0.216 um.
    set bank_grid 0.432
    set bank_x [format %.3f [expr {ceil(($core_margin_x + $tile_width + $side_channel) / $bank_grid - 1e-6) * $bank_grid}]]
    place_macro -macro_name [[dict get $tiles u_tile0] getName] -location [list $west_x $north_y] -orientation MY -exact
    place_macro -macro_name [[dict get $tiles u_tile1] getName] -location [list $east_x $north_y] -orientation R0 -exact
    place_macro -macro_name [[dict get $tiles u_tile2] getName] -location [list $west_x $edge_channel] -orientation R180 \
      -exact
    place_macro -macro_name [[dict get $tiles u_tile3] getName] -location [list $east_x $edge_channel] -orientation MX \
      -exact
    place_macro -macro_name [$bank_inst getName] -location [list $bank_x $edge_channel] -orientation R0 -exact
    foreach inst [concat [dict values $tiles] $bank_inst] {
      $inst setPlacementStatus FIRM
    }
  }
}

# Rows are cut around the macros and partitions. A macro's width is no whole number of sites, so a row that starts at
# its right edge is moved up to the next site of the core's grid, or the legalizer finds its cells off the rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set site_width [dbu 0.054]
foreach row [[block] getRows] {
  lassign [$row getOrigin] x y
  set offset [expr {($x - [dbu $core_left]) % $site_width}]
  if {$offset == 0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {[$row getSiteCount] - 1}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create [block] $name $site [expr {$x + $site_width - $offset}] $y $orient HORIZONTAL $sites $site_width
  }
}

# Taps every 25 um keep each cell within the kit's 30 um of one in its row.
set tap_distance 25
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

# M7 reservation at the top
if {$level eq "top"} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  for {set x 0.0} {$x < $width} {set x [expr {$x + $m7_period}]} {
    set right [expr {min($width, $x + $m7_reserved)}]
    odb::dbObstruction_create [block] $m7 [dbu $x] 0 [dbu $right] [dbu $height]
  }
}

# pins
set pin_depth 0.192
proc west_pin {name y} {
  global pin_depth
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024] \
    -force_to_die_boundary
}
proc east_pin {name y} {
  global pin_depth width
  place_pin -pin_name $name -layer M4 -location [list [expr {$width - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}
proc north_pin {name x} {
  global pin_depth height
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}
proc south_pin {name x} {
  global pin_depth
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth] \
    -force_to_die_boundary
}
proc bus_bits {pattern} {
  set found {}
  foreach term [[block] getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

proc pin_row {patterns} {
  set names {}
  foreach pattern $patterns {
    set names [concat $names [bus_bits $pattern]]
  }
  return $names
}

switch $level {
  tile {
    foreach name [pin_row $step_patterns] y [pin_offsets [llength [pin_row $step_patterns]] $step_base] {
      west_pin $name $y
    }
    set names [pin_row $tile_north_patterns]
    foreach name $names x [pin_offsets [llength $names] $tile_north_base] {
      north_pin $name $x
    }
    set handle [open $build/outline.tcl w]
    puts $handle [format "set tile_width %.3f" $width]
    puts $handle [format "set tile_height %.3f" $height]
    close $handle
  }
  bank {
    # each tile's step pins at the height where that tile's own step pins face the bank
    set step_count [expr {[llength [pin_row $step_patterns]] / 4}]
    set offsets [pin_offsets $step_count $step_base]
    foreach tile {0 1 2 3} {
      set names {}
      foreach pattern $step_patterns {
        set base [string trimright $pattern *]
        foreach name [bus_bits $pattern] {
          if {![regexp {\[(\d+)\]$} $name -> bit]} {
            error "$name: bank step pins are buses of one slice a tile"
          }
          set slice [expr {[llength [bus_bits $pattern]] / 4}]
          if {$bit / $slice == $tile} {
            lappend names $name
          }
        }
      }
      if {[llength $names] != $step_count} {
        error "tile $tile: [llength $names] step pins in the bank, $step_count in the tile"
      }
      foreach name $names offset $offsets {
        if {$tile < 2} {
          set y [expr {$height - $tile_height + $offset}]
        } else {
          set y [expr {$tile_height - $offset}]
        }
        if {$tile % 2 == 0} {
          west_pin $name $y
        } else {
          east_pin $name $y
        }
      }
    }
    set names [pin_row $bank_north_patterns]
    foreach name $names x [pin_offsets [llength $names] [centred_base [llength $names] $width]] {
      north_pin $name $x
    }
    set names [pin_row $bank_south_patterns]
    foreach name $names x [pin_offsets [llength $names] [centred_base [llength $names] $width]] {
      south_pin $name $x
    }
    set handle [open $build/outline.tcl w]
    puts $handle [format "set bank_width %.3f" $width]
    puts $handle [format "set bank_height %.3f" $height]
    close $handle
  }
  top {
    set names [pin_row $top_north_patterns]
    foreach name $names x [pin_offsets [llength $names] [centred_base [llength $names] $width]] {
      north_pin $name $x
    }
    set names [pin_row $top_south_patterns]
    foreach name $names x [pin_offsets [llength $names] [centred_base [llength $names] $width]] {
      south_pin $name $x
    }
  }
}

# every pin placed
set missing {}
foreach term [[block] getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  error "pins left unplaced: $missing"
}

save_stage 2_floorplan
