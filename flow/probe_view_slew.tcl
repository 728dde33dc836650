# Probe, not a check: how much of the gap between the top's read through the tile's views and flat timing comes from
# the input transition at the tile's pins. The flow writes the views with ideal inputs, so their setup and hold
# constraints are scalars for a 0 ps transition. Step "view" writes the tile's slow view again with PROBE_SLEW ps on
# every data input; step "top" reads the routed top at SS with the views in VIEW_DIR and reports the two paths that
# flat timing at SS finds worst across partitions (doc/timing.rst, Views and flat timing).
set step $::env(PROBE_STEP)
set role slow
source flow/setup.tcl
if {$step eq "view"} {
  load_built_stage $build/final.odb
  read_spef $build/final.spef
  set_input_transition $::env(PROBE_SLEW) [all_inputs -no_clocks]
  write_timing_model -library_name ${design}_$role -cell_name $design $::env(VIEW_DIR)/${design}_$role.lib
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
