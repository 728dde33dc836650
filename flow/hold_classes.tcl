set role fast
source flow/setup.tcl
set stage $::env(HOLD_STAGE)
set out $::env(HOLD_OUT)
file mkdir [file dirname $out]
foreach file [list $build/$stage.odb] {
  if {![file readable $file]} {
    error "hold classes: cannot read $file"
  }
}

# FF alone, with sign-off's port drivers; a routed stage reads its extracted wires
load_built_stage $build/$stage.odb
set spef $build/$stage.spef
if {[file readable $spef]} {
  read_spef $spef
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports -quiet {clk_core clk_cfg}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  read_sdc $sdc
  read_spef $spef
  set parasitics extracted
} else {
  set parasitics placement
}
puts "hold classes: $stage at FF, $parasitics parasitics"

proc is_hold_buffer {name} {
  return [regexp {^hold[0-9]+$|^hold_patch_} $name]
}

# clock leaf, nearest clock gate and tap of a register, walking up the clock net through buffers and gates
set tap_pattern {^(clktap|clkearly|clklate|clkpart)_}
proc clock_place {pin} {
  global tap_pattern
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return [list - - -]
  }
  set leaf [[$pin getNet] getName]
  set gate -
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set name [$driver getName]
    if {[regexp $tap_pattern $name]} {
      return [list $leaf $gate $name]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "-"} {
        set gate $name
      }
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $leaf $gate -]
}

proc owner {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in {dce_tile dce_bank}} {
    return partition
  }
  return register
}

# the kind of hold path by its ends
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  set from [owner $start]
  set to [owner $end]
  if {$from eq "port"} {
    set name [get_full_name $start]
    switch -glob $name {
      act_* - wgt_* - res_tready {return "stream input"}
      cfg_* {return "register port input"}
      rst_* {return reset}
      scan_en {return "scan enable"}
      scan_in* {return [expr {$to eq "partition" ? "scan input to a partition chain" : "scan input to a top chain"}]}
      default {return "other input"}
    }
  }
  if {$to eq "port"} {
    return [expr {[string match scan_out* [get_full_name $end]] ? "scan output" : "output port"}]
  }
  if {$from eq "partition" && $to eq "partition"} {
    return "partition to partition"
  }
  if {$from eq "partition"} {
    return "partition to top register"
  }
  if {$to eq "partition"} {
    return [expr {[string match *scan_in* [get_full_name $end]] ? "scan hop into a partition chain" : \
      "top register to partition"}]
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    lassign [clock_place $start] leaf_from gate_from tap_from
    lassign [clock_place $end] leaf_to gate_to tap_to
    if {$leaf_from eq $leaf_to} {
      return "scan hop, same clock leaf"
    }
    if {$tap_from eq $tap_to} {
      return "scan hop, same tap"
    }
    return "scan hop, other tap"
  }
  return "top register to top register"
}

set classes {}
set lines {}
if {[info exists ::env(HOLD_BUFFERS)] && $::env(HOLD_BUFFERS)} {
  # every hold buffer by the worst hold path through it
  set count 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![is_hold_buffer $name]} {
      continue
    }
    incr count
    set path [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} {
      set class "no timed path"
      set start -
      set end -
      set slack -
    } else {
      set path [lindex $path 0]
      set class [path_class $path]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [format %.1f [get_property $path slack]]
    }
    dict incr classes $class
    lappend lines [join [list $name [[$inst getMaster] getName] $class $start $end $slack] "\t"]
  }
  if {!$count} {
    error "hold classes: no hold buffers in $build/$stage.odb"
  }
  set title "hold buffers"
} else {
  # every register input and output port under the margin, by its worst hold path
  set margin $::env(HOLD_MARGIN)
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    incr count
    set class [path_class $path]
    dict incr classes $class
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    lappend lines [join [list $end $class $start [format %.1f $slack]] "\t"]
    dict lappend worst $class [list $slack $end]
  }
  set title "endpoints under $margin ps"
}

set handle [open $out w]
puts $handle [join $lines "\n"]
close $handle
puts "hold classes: $count $title, $out"
foreach class [lsort [dict keys $classes]] {
  puts [format "hold classes: %-36s %6d" $class [dict get $classes $class]]
}

# a few of each kind's worst paths, with the clocks expanded
if {[info exists worst]} {
  set detail [open [file rootname $out]_paths.txt w]
  dict for {class entries} $worst {
    puts $detail "## $class"
    foreach entry [lrange [lsort -real -index 0 $entries] 0 2] {
      lassign $entry slack end
      sta::redirect_string_begin
      set target [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
      report_checks -path_delay min -to $target -format full_clock_expanded -digits 1
      puts $detail [sta::redirect_string_end]
    }
  }
  close $detail
}
