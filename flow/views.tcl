# The top reads each partition as a macro: an abstract of the routed block, and a Liberty model for each corner, each
# written in a session of its own so that no corner's clock-to-output leaks into another's.
set view $::env(VIEW_CORNER)
if {$view ne "abstract"} {
  set role $view
}
source flow/setup.tcl
file mkdir $::env(VIEW_DIR)

if {$view eq "abstract"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  exit
}

# The flow SDC sets no driving cell, which write_timing_model would otherwise count into every arc.
load_built_stage $build/final.odb
read_spef $build/final.spef
report_worst_slack -max
report_worst_slack -min

# The slow and typical views are written for a 150 ps edge at every input, which make interface-SS holds the routed
# top to. The fast view keeps an ideal edge, the earliest data, since it serves hold. The bound is not written into
# the views as a pin limit: global placement reads it against its early estimates, which cost the top 1,023 more
# buffers and a global route that overflowed.
set bound 150
set edge [dict get [list slow $bound typical $bound fast 0] $role]
set inputs [all_inputs -no_clocks]
set_input_transition $edge $inputs
set model $::env(VIEW_DIR)/${design}_$role.raw.lib
write_timing_model -library_name ${design}_$role -cell_name $design $model

# write_timing_model sets the SDC's derates aside. Its input constraints and output arcs are measured again here with
# them, by its own formula: a setup margin is the data delay from the pin less the clock delay to the register plus
# the setup time, a hold margin the reverse, each the worst over the pin's endpoints, with the pin at 0 ps.
set_input_delay 0 -clock clk_core $inputs
proc margins {port} {
  set result {}
  foreach rf {rise fall} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 8 \
          -endpoint_path_count 1] {
        if {[$path is_output_delay]} {
          continue
        }
        set margin [expr {[$path data_arrival_time] - [$path target_clk_delay]}]
        if {$check eq "hold"} {
          set margin [expr {-$margin}]
        }
        set margin [expr {($margin + [$path margin]) * 1e12}]
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
        }
      }
      dict set result $check $rf $worst
    }
  }
  return $result
}
proc arrivals {port delay} {
  set result {}
  foreach rf {rise fall} {
    set paths [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      error "views: no $delay path to [get_full_name $port] $rf"
    }
    dict set result $rf [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]
  }
  return $result
}

set constraints {}
foreach port $inputs {
  dict set constraints [get_full_name $port] [margins $port]
}
set outputs [all_outputs]
set derated {}
foreach port $outputs {
  dict set derated [get_full_name $port] [arrivals $port [expr {$role eq "fast" ? "min" : "max"}]]
}
# clock tree paths scale as one register's clock arrival does
set sink [lindex [all_registers -clock_pins] 0]
set clock_late [get_property $sink arrival_max_rise]
set clock_early [get_property $sink arrival_min_rise]
unset_timing_derate
set late [expr {$clock_late / [get_property $sink arrival_max_rise]}]
set early [expr {$clock_early / [get_property $sink arrival_min_rise]}]
set plain {}
foreach port $outputs {
  dict set plain [get_full_name $port] [arrivals $port max]
}

# rewrite the model
set stream [open $model]
set lines [split [read $stream] \n]
close $stream
set pin ""
set type ""
set table ""
set patched 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    lappend out $line
    continue
  }
  regexp {timing_type : (\w+);} $line -> type
  regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table
  if {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set numbers [split [string map {" " ""} $values] ,]
    set replaced ""
    switch -glob -- $type,$table {
      setup_rising,*_constraint - hold_rising,*_constraint {
        set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set margin [dict get $constraints $pin $check $rf]
        if {$margin eq ""} {
          error "views: $pin has a $check arc but no $check path"
        }
        set replaced [format %.5f $margin]
      }
      rising_edge,cell_* {
        set shift [expr {[dict get $derated $pin $rf] - [dict get $plain $pin $rf]}]
        set replaced [join [lmap value $numbers {format %.5f [expr {$value + $shift}]}] ,]
      }
      min_clock_tree_path,cell_* {
        set replaced [format %.5f [expr {[lindex $numbers 0] * $early}]]
      }
      max_clock_tree_path,cell_* {
        set replaced [format %.5f [expr {[lindex $numbers 0] * $late}]]
      }
    }
    if {$replaced ne ""} {
      set line "$head$replaced$tail"
      incr patched
    }
  }
  lappend out $line
}
set stream [open $::env(VIEW_DIR)/${design}_$role.lib w]
puts -nonewline $stream [join $out \n]
close $stream
file delete $model
puts "views: $patched values derated, [dict size $constraints] inputs at $edge ps"
