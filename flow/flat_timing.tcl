# Flat timing across the hierarchy: every level's routed netlist and parasitics, the top's functional constraints.
set corner $::env(FLAT_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set out $::env(FLAT_OUT)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner
file mkdir $out

source flow/flat_load.tcl
flat_parasitics

# The top's constraints see the partitions' registers as its own. The SRAMs' derates are the partitions' own, since
# the top's constraints name no memory.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set macro_derates {slow {0.90 1.58} typical {0.90 1.10} fast {0.65 1.10}}
lassign [dict get $macro_derates $role] early late
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early $early -cell_delay $memories
set_timing_derate -late $late -cell_delay $memories

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 10 -format end > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/hold_paths.txt

# paths that cross a partition's edge, worst first
set crossing {}
foreach {kind side} {setup max hold min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1] {
    set from [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
    set to [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
    set from [expr {[regexp {^u_(tile\d|bank)$} $from] ? $from : "top"}]
    set to [expr {[regexp {^u_(tile\d|bank)$} $to] ? $to : "top"}]
    if {$from ne $to} {
      set worst [$path slack]
      break
    }
  }
  dict set crossing $kind $worst
}

# Interface paths read both ways: the 20 worst partition pins as the views read them, and the 20 worst crossing
# paths as flat timing finds them, each with the other reading (the views' table from flow/interface_views.tcl).
proc partition_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {[regexp {^u_(tile\d|bank)$} $head] ? $head : "top"}]
}
proc crossing_pin {path} {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set side [partition_of [get_full_name $pin]]
    if {$previous ne "" && $side ne [lindex $previous 1]} {
      set inner [expr {$side ne "top" ? $pin : [lindex $previous 0]}]
      set net [get_nets -of_objects $inner]
      foreach candidate [get_pins -of_objects $net] {
        if {[get_property $candidate is_hierarchical]} {
          return [get_full_name $candidate]
        }
      }
      return [get_full_name $net]
    }
    set previous [list $pin $side]
  }
  return ""
}
if {[info exists ::env(FLAT_INTERFACE)]} {
  set kind [dict get {SS setup FF hold} $corner]
  set side [dict get {setup max hold min} $kind]
  set column [dict get {setup 2 hold 3} $kind]
  set views {}
  set stream [open $::env(FLAT_INTERFACE)]
  foreach line [split [string trim [read $stream]] \n] {
    dict set views [lindex $line 0] [lindex $line $column]
  }
  close $stream
  if {![dict size $views]} {
    error "flat timing: empty interface table $::env(FLAT_INTERFACE)"
  }
  set timed {}
  dict for {pin slack} $views {
    if {$slack ne "-"} {
      lappend timed [list $pin $slack]
    }
  }
  set ranked [lsort -real -index 1 $timed]
  set rows {}
  foreach entry [lrange $ranked 0 19] {
    lassign $entry pin view
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set flat [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "-"}]
    dict set rows $pin [list $view $flat views]
  }
  set found 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1] {
    if {[partition_of [get_full_name [get_property $path startpoint]]] eq \
        [partition_of [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    set pin [crossing_pin $path]
    if {$pin eq "" || [dict exists $rows $pin]} {
      continue
    }
    set view [expr {[dict exists $views $pin] ? [dict get $views $pin] : "-"}]
    dict set rows $pin [list $view [format %.1f [expr {[$path slack] * 1e12}]] flat]
    if {[incr found] == 20} {
      break
    }
  }
  set table [open $out/interface.txt w]
  set worst 0.0
  dict for {pin row} $rows {
    lassign $row view flat source
    set difference [expr {$view ne "-" && $flat ne "-" ? [format %.1f [expr {$view - $flat}]] : "-"}]
    if {$difference ne "-" && abs($difference) > abs($worst)} {
      set worst $difference
    }
    puts $table "$pin $kind $view $flat $difference $source"
  }
  close $table
  puts [format "flat %s interface: %d pins, worst view less flat %+.1f ps" $corner [dict size $rows] $worst]
}

set result [open $out/flat.txt w]
set lines [list \
  [format "flat %s setup worst slack %.1f ps" $corner [expr {$setup * 1e12}]] \
  [format "flat %s hold worst slack %.1f ps" $corner [expr {$hold * 1e12}]]]
foreach kind {setup hold} {
  set value [dict get $crossing $kind]
  if {$value eq ""} {
    lappend lines "flat $corner $kind across partitions: no crossing path among the 2000 worst endpoints"
  } else {
    lappend lines [format "flat %s %s across partitions worst slack %.1f ps" $corner $kind [expr {$value * 1e12}]]
  }
}
set failed [expr {$setup < 0 || $hold < 0}]
lappend lines "flat $corner: [expr {$failed ? "FAIL" : "PASS"}]"
foreach line $lines {
  puts $line
  puts $result $line
}
close $result
exit $failed
