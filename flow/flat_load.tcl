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

# FLAT_BANK names another routed bank's folder (the functional ECO's); the base's by default
proc flat_level_dir {level} {
  if {$level eq "bank" && [info exists ::env(FLAT_BANK)]} {
    return $::env(FLAT_BANK)
  }
  return $::env(FLAT_BUILD)/$level
}

foreach level {tile bank top} {
  set netlist [flat_level_dir $level]/final.v
  if {![file exists $netlist]} {
    error "flat timing: missing $netlist"
  }
  read_verilog $netlist
}
link_design hadar_dce

# parasitics of each level, each partition's under its instances
proc flat_parasitics {} {
  set spefs [list {} [flat_level_dir top]/final.spef]
  foreach instance {u_tile0 u_tile1 u_tile2 u_tile3} {
    lappend spefs $instance [flat_level_dir tile]/final.spef
  }
  lappend spefs u_bank [flat_level_dir bank]/final.spef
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
}
