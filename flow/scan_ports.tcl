# The functional mode's false path from scan_in stands on three facts, checked here on the routed netlists of every
# level: each scan_in bit reaches only SI pins of scan flops, through buffers alone; every scan flop's SE pin is
# driven from the scan_en port through buffers and an even number of inverters; and each scan flop's next state with
# SE low does not depend on SI. The functional SDC holds scan_en at 0.
set corner FF
set out $::env(SCAN_PORTS_OUT)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(SIGNOFF_ROLE) fast
set ::env(SIGNOFF_CORNER) $corner
file mkdir $out
source flow/flat_load.tcl

# a fault, for the check's own test
set fault [expr {[info exists ::env(SCAN_PORTS_FAULT)] ? $::env(SCAN_PORTS_FAULT) : ""}]
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
  error "scan ports: no scan flops"
}
switch -- $fault {
  "" {}
  d_pin {
    set victim [get_pins [get_full_name [lindex $scan_flops 0]]/D]
    disconnect_pin [get_full_name [get_nets -of_objects $victim]] $victim
    connect_pin [get_full_name [get_nets -of_objects [get_pins scan_in_buffer_10/Y]]] $victim
    puts "scan ports: fault, [get_full_name $victim] moved to scan_in\[10\]"
  }
  se_pin {
    set victim [get_pins [get_full_name [lindex $scan_flops end]]/SE]
    disconnect_pin [get_full_name [get_nets -of_objects $victim]] $victim
    puts "scan ports: fault, [get_full_name $victim] left unconnected"
  }
  default {
    error "scan ports: unknown fault $fault"
  }
}

# the flow's constraints leave scan_en free and time scan_in for hold
set ::clock_tree_built 1
read_sdc constraints/hadar_dce_flow.sdc
set_propagated_clock [all_clocks]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "scan ports: $message"
}

# SE low selects D in every scan flop
set masters [lsort -unique [lmap cell $scan_flops {get_property $cell ref_name}]]
foreach file [glob $lib_dir/asap7sc7p5t_SEQ_*VT_${corner}_nldm_220123.lib] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach chunk [lrange [split [string map [list "cell (" \x01] $text] \x01] 1 end] {
    if {[regexp {^(SDFH\w+)\)} $chunk -> name] && [regexp {next_state : "([^"]+)"} $chunk -> state]} {
      dict set next_states $name $state
    }
  }
}
foreach master $masters {
  if {![dict exists $next_states $master]} {
    fail "no next_state for $master"
    continue
  }
  set state [dict get $next_states $master]
  foreach d {0 1} {
    set values {}
    foreach si {0 1} {
      set expression [string map [list D $d SE 0 SI $si * && + ||] $state]
      lappend values [expr $expression]
    }
    if {[lindex $values 0] != [lindex $values 1]} {
      fail "$master: with SE low its next state depends on SI ($state)"
    }
  }
}

# a path's cells between its start and its endpoint
proc path_cells {path} {
  set cells {}
  foreach point [lrange [get_property $path points] 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  return $cells
}

# scan inputs
set reached 0
foreach port [get_ports scan_in*] {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $paths]} {
    fail "[get_full_name $port] reaches no register"
  }
  foreach path $paths {
    set end [get_property $path endpoint]
    set cell [get_cells -of_objects $end]
    if {![string match SDFH* [get_property $cell ref_name]] || [get_property $end lib_pin_name] ne "SI"} {
      fail "[get_full_name $port] reaches [get_full_name $end]"
    }
    foreach master [path_cells $path] {
      if {![regexp {^(BUF|HB)} $master]} {
        fail "[get_full_name $port] passes $master on its way to [get_full_name $end]"
      }
    }
    incr reached
  }
}

# scan enables
set enabled {}
# max paths, since the flow's constraints leave out hold between the clocks, where scan_en meets clk_cfg's registers
foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_property $path endpoint]
  set inverters 0
  foreach master [path_cells $path] {
    if {[string match INV* $master]} {
      incr inverters
    } elseif {![regexp {^(BUF|HB)} $master]} {
      fail "scan_en passes $master on its way to [get_full_name $end]"
    }
  }
  if {$inverters % 2} {
    fail "scan_en reaches [get_full_name $end] inverted"
  }
  dict set enabled [get_full_name $end] 1
}
set missing 0
foreach cell $scan_flops {
  if {![dict exists $enabled [get_full_name $cell]/SE]} {
    if {[incr missing] <= 10} {
      fail "[get_full_name $cell]/SE is not driven from scan_en"
    }
  }
}
if {$missing > 10} {
  fail "[expr {$missing - 10}] more SE pins not driven from scan_en"
}

set result [open $out/scan_ports.txt w]
set lines [list "scan ports: [llength $scan_flops] scan flops of [llength $masters] masters, $reached chain inputs\
  from [llength [get_ports scan_in*]] scan_in bits, [dict size $enabled] pins behind scan_en" \
  "scan ports: [expr {[llength $failures] ? "FAIL" : "PASS"}]"]
foreach line $lines {
  puts $line
  puts $result $line
}
close $result
exit [expr {[llength $failures] != 0}]
