# Probe, not a check: how much of the gap between the top's read through the tile's views and flat timing comes from
# the input transition at the tile's pins. The flow writes the views with ideal inputs, so their setup and hold
# constraints are scalars for a 0 ps transition. Step "view" prints the scan_in[0] setup constraint of the tile's slow
# view written with and without the SDC's derates, and writes that view again with PROBE_SLEW ps on every data input.
# Step "top" reads the routed top at SS with the views in VIEW_DIR and reports the two paths that flat timing at SS
# finds worst across partitions (doc/timing.rst, Views and flat timing).
set step $::env(PROBE_STEP)
set role slow
source flow/setup.tcl
if {$step eq "view"} {
  load_built_stage $build/final.odb
  read_spef $build/final.spef
  # Whether write_timing_model applies the SDC's derates: the view as the flow writes it, and without derates.
  set with $::env(VIEW_DIR)/derates_on.lib
  set without $::env(VIEW_DIR)/derates_off.lib
  write_timing_model -library_name probe -cell_name $design $with
  set_input_transition $::env(PROBE_SLEW) [all_inputs -no_clocks]
  write_timing_model -library_name ${design}_$role -cell_name $design $::env(VIEW_DIR)/${design}_$role.lib
  set_input_transition 0 [all_inputs -no_clocks]
  unset_timing_derate
  write_timing_model -library_name probe -cell_name $design $without
  foreach file [list $with $without] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {pin\("scan_in\[0\]"\).*?setup_rising.*?values\("([-0-9.]+)"\)} $text -> value]} {
      error "probe: no setup constraint on scan_in\[0\] in $file"
    }
    puts "probe view: scan_in\[0\] setup constraint $value ps in [file tail $file]"
  }
  exit
}
load_built_stage $build/final.odb
read_spef $build/final.spef
foreach pin {u_tile0/scan_in[0] u_tile0/rst_n} {
  set paths [find_timing_paths -path_delay max -through [get_pins $pin]]
  if {[llength $paths] != 1} {
    error "probe: no path through $pin"
  }
  puts [format "probe %s: setup slack %.1f ps through %s" $::env(PROBE_NAME) \
    [expr {[[lindex $paths 0] slack] * 1e12}] $pin]
}
