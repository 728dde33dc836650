set db_file $::env(CELLS_DB)
set synth_file $::env(CELLS_SYNTH)
foreach file [list $db_file $synth_file] {
  if {![file readable $file]} {
    error "cells: cannot read $file"
  }
}

# synthesized instances and their masters
set synth_master {}
set module ""
set header 0
set handle [open $synth_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^module (\S+?)\(} $line -> name]} {
    set module $name
    set header 1
  }
  if {$header} {
    set header [expr {![regexp {\);$} $line]}]
    continue
  }
  if {[regexp {^\s*(input|output|inout|wire|assign|reg)\s} $line] || [regexp {^\s*(\.|\);|endmodule|\(\*|/\*)} $line] ||
      [string trim $line] eq "" || $module eq ""} {
    continue
  }
  if {![regexp {^  ([A-Za-z_][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) \($} $line -> master name]} {
    error "cells: $synth_file:$number: unparsed line: $line"
  }
  set name [string map {\[ \\\[ \] \\\]} [string trimleft [string trimright $name] \\]]
  dict set synth_master $name $master
}
close $handle
if {![dict size $synth_master]} {
  error "cells: no instances in $synth_file"
}

read_db $db_file
set block [ord::get_db_block]
set instances [$block getInsts]
if {![llength $instances]} {
  error "cells: no instances in $db_file"
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}
proc is_flop {name} {
  return [regexp {^(SDF|DFF|DHL|DLL)} $name]
}
proc prefix {name} {
  if {![regexp {^[A-Za-z]+(?:_[A-Za-z]+)*} $name found]} {
    return "(no prefix)"
  }
  return $found
}
# base function, drive and flavour of an ASAP7 cell name
proc cell_parts {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(\w+)$} $name -> base drive flavour]} {
    return [list $name {} {}]
  }
  return [list $base $drive $flavour]
}

# clock nets, back from every clock pin through buffers, inverters and clock gates
set block_clock_pins {clk rclk wclk clk_core clk_cfg}
set clock_nets {}
set clock_drivers {}
set logic_driven 0
set todo {}
foreach inst $instances {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    if {[$master isBlock] ? ([$mterm getName] in $block_clock_pins) : ([$mterm getSigType] eq "CLOCK")} {
      lappend todo [$iterm getNet]
    }
  }
}
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[is_buffer $master]} {
      dict set clock_drivers [$driver getName] 1
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend todo [$input getNet]
      }
    } elseif {![string match ICG* [$master getName]]} {
      incr logic_driven
    }
  }
}

# The tree builder's dummy loads are buffers on a clock net whose output drives nothing.
proc dummy_load {inst} {
  global clock_nets
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" ||
      ![dict exists $clock_nets [[$input getNet] getName]]} {
    return 0
  }
  set net [$output getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}]
}

# each instance in exactly one kind
set counts {}
set areas {}
set details {}
set resized {}
set found_synth {}
foreach inst $instances {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set synthesized [dict exists $synth_master $name]
  if {$synthesized} {
    dict set found_synth $name 1
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match DECAP* $cell]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $cell]} {
    set kind fill
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $cell]} {
    set kind tie
    dict incr details "tie [expr {$synthesized ? "synthesized" : [prefix $name]}]"
  } elseif {$synthesized} {
    if {[is_flop $cell]} {
      set kind flop
    } elseif {[string match ICG* $cell]} {
      set kind gate
    } else {
      set kind logic
    }
    if {[dict exists $clock_drivers $name]} {
      dict incr details "synthesized on a clock net"
    }
  } elseif {[dict exists $clock_drivers $name]} {
    set kind clock
    dict incr details "clock [prefix $name]"
  } elseif {[is_buffer $master] && [dummy_load $inst]} {
    set kind clock_load
    dict incr details "clock [prefix $name]"
  } elseif {[regexp {^hold[0-9]+$|^hold_patch_} $name]} {
    set kind hold
    dict incr details "hold [prefix $name]"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind port
  } elseif {[regexp {^scan_(in|out)_buffer_} $name]} {
    set kind scan
  } elseif {[regexp {^scan_lockup_[0-9]+$} $name]} {
    set kind lockup
  } elseif {[string match spare_* $name]} {
    set kind spare
  } else {
    set kind repair
    dict incr details "repair [prefix $name]"
  }
  dict incr counts $kind
  if {![$master isBlock]} {
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
  }
  if {$synthesized && [dict get $synth_master $name] ne $cell} {
    lassign [cell_parts [dict get $synth_master $name]] base drive flavour
    lassign [cell_parts $cell] new_base new_drive new_flavour
    if {$base eq "DFFHQN" && $new_base eq "SDFH"} {
      set change [expr {$drive eq $new_drive ? "scan flop" : "scan flop, drive"}]
    } elseif {$base ne $new_base} {
      set change function
    } elseif {$drive ne $new_drive && $flavour ne $new_flavour} {
      set change "drive and flavour"
    } elseif {$drive ne $new_drive} {
      set change drive
    } else {
      set change flavour
    }
    dict incr resized $change
  }
}

# synthesized cells that are no longer there
set gone {}
set missing_flops {}
set synth_cells 0
dict for {name cell} $synth_master {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || ![$master isBlock]} {
    incr synth_cells
  }
  if {[dict exists $found_synth $name]} {
    continue
  }
  if {[is_flop $cell] || [string match ICG* $cell]} {
    lappend missing_flops $name
  }
  if {$master ne "NULL" && [$master isBlock]} {
    dict incr gone macro
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    dict incr gone buffer
  } else {
    dict incr gone other
  }
}
if {[llength $missing_flops]} {
  error "cells: [llength $missing_flops] synthesized registers or clock gates are not in $db_file, so $synth_file is\
    not its netlist (first [lindex $missing_flops 0])"
}

proc count {kind} {
  global counts
  return [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
}
proc show {label value} {
  puts [format "cells %-44s %7d" $label $value]
}
proc show_details {group label} {
  global details
  foreach key [lsort [dict keys $details "$group *"]] {
    show "  $label [lrange $key 1 end]" [dict get $details $key]
  }
}

puts "cells [$block getName]: $db_file against $synth_file"
show "synthesized flops" [count flop]
show "synthesized clock gates" [count gate]
show "synthesized combinational" [count logic]
if {[dict exists $details "synthesized on a clock net"]} {
  show "  of which on a clock net" [dict get $details "synthesized on a clock net"]
}
show "clock tree buffers and inverters" [count clock]
show "clock tree dummy loads" [count clock_load]
show_details clock by
show "hold buffers" [count hold]
show_details hold by
show "repair buffers and repeaters" [count repair]
show_details repair by
show "port buffers" [count port]
show "scan port buffers" [count scan]
show "scan lockup latches" [count lockup]
show "spare cells" [count spare]
set logic 0
set logic_area 0.0
foreach kind {flop gate logic clock clock_load hold repair port scan lockup spare} {
  incr logic [count $kind]
  if {[dict exists $areas $kind]} {
    set logic_area [expr {$logic_area + [dict get $areas $kind]}]
  }
}
show "placed logic" $logic
show "ties" [count tie]
show_details tie from
show "taps" [count tap]
show "fill" [count fill]
show "decap" [count decap]
show "macros and partitions" [count macro]
show "instances" [llength $instances]

# Sign-off's placed_cells is every standard cell but taps and fill, ties included, and its logic_cells is the
# synthesized logic that is still placed. No level holds decap, so decap is left out of both unmatched.
show "placed_cells (placed logic and ties)" [expr {$logic + [count tie]}]
show "logic_cells (synthesized, still placed)" [expr {[count flop] + [count gate] + [count logic]}]

puts "cells resized from synthesis (same name, other master):"
foreach change {"scan flop" "scan flop, drive" drive flavour "drive and flavour" function} {
  show "  $change" [expr {[dict exists $resized $change] ? [dict get $resized $change] : 0}]
}
puts "cells synthesized, no longer placed:"
foreach what {buffer other} {
  show "  $what" [expr {[dict exists $gone $what] ? [dict get $gone $what] : 0}]
}
show "synthesized standard cells" $synth_cells

# standard cell area against the rows, which at the top are its channels
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set hold_area [expr {[dict exists $areas hold] ? [dict get $areas hold] : 0.0}]
set tap_tie_area 0.0
foreach kind {tap tie} {
  if {[dict exists $areas $kind]} {
    set tap_tie_area [expr {$tap_tie_area + [dict get $areas $kind]}]
  }
}
puts [format "cells %-44s %9.1f" "placed logic area (um2)" $logic_area]
puts [format "cells %-44s %9.1f" "  of which hold buffers (um2)" $hold_area]
puts [format "cells %-44s %9.1f" "row area (um2)" $row_area]
puts [format "cells %-44s %8.1f%%" "rows used by placed logic, taps and ties" \
  [expr {100.0 * ($logic_area + $tap_tie_area) / $row_area}]]
if {$logic_driven} {
  show "clock nets driven by logic" $logic_driven
}

foreach {kind label} {tap taps clock "clock tree buffers" flop "synthesized flops"} {
  if {![count $kind]} {
    error "cells: no $label in $db_file"
  }
}
