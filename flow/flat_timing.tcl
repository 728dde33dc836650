# Flat timing across the hierarchy: every level's routed netlist and parasitics, the top's functional constraints.
set corner $::env(FLAT_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set out $::env(FLAT_OUT)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner
file mkdir $out

# sta has no suppress_message (OpenROAD's); the warning it would hide is the libraries' unit notice
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach flavour {R L} {
  foreach family {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_211120.lib
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

foreach level {tile bank top} {
  set netlist $::env(FLAT_BUILD)/$level/final.v
  if {![file exists $netlist]} {
    error "flat timing: missing $netlist"
  }
  read_verilog $netlist
}
link_design hadar_dce

set spefs [list {} $::env(FLAT_BUILD)/top/final.spef]
foreach instance {u_tile0 u_tile1 u_tile2 u_tile3} {
  lappend spefs $instance $::env(FLAT_BUILD)/tile/final.spef
}
lappend spefs u_bank $::env(FLAT_BUILD)/bank/final.spef
foreach {instance spef} $spefs {
  if {![file exists $spef]} {
    error "flat timing: missing $spef"
  }
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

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
