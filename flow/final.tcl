source flow/setup.tcl
# The top's last violations are repaired by an ECO on its routed block (flow/route_fix.tcl, 14_fix); the partitions
# end at their routed hold stage.
read_db $build/[expr {$level eq "top" ? "14_fix" : "13_eco"}].odb

# Fill every gap in the rows, with each flavour's own filler, then join the new cells' rails.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# global_connect passes over dont_touch cells (the spares), so they are freed for it and held again after.
set held {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose

# A net may keep a port's name after the port has left it (the stitch moves scan_out from its RTL tie to the chain,
# and the tie stays while it feeds other pins). write_verilog would join such a net to the port, so it is renamed.
foreach net [[block] getNets] {
  set bterm [[block] findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name [string map {[ _ ] _} [$net getName]]orphan
    puts "final: net [$net getName] is not on its port's net, renamed $name"
    $net rename $name
  }
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# parasitics for the views and the flat timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
