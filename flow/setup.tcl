set level $::env(LEVEL)
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {R L}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set partitions {}
if {$level eq "top"} {
  set partitions {dce_tile dce_bank}
}
set_thread_count $::env(FLOW_THREADS)

# The SDC picks the macros' derates by this role, as sign-off runs it. Placement repairs setup only, so the flow loads
# the slow corner alone; the partitions' views are written one corner a session.
if {![info exists role]} {
  set role slow
}
set corner [dict get {slow SS typical TT fast FF} $role]
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner
set sdc $::env(FLOW_SDC)

proc load_physical {} {
  global platform flavours macros partitions
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach partition $partitions {
    read_lef $::env(VIEW_DIR)/$partition.lef
  }
}

# Cell libraries come first: the first Liberty read sets the units (ps and fF), and the fakeram views are in ns and pF.
proc load_timing {} {
  global platform flavours macros partitions lib_dir role corner
  suppress_message STA 1212
  foreach flavour $flavours {
    foreach family {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_211120.lib
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach partition $partitions {
    read_liberty $::env(VIEW_DIR)/${partition}_$role.lib
  }
}

proc load_stage {db} {
  global sdc platform
  read_db $db
  load_timing
  read_sdc $sdc
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}
}

# After the tree, the port budgets count from its mean arrival. The SDC is read once wires have an estimate, and the
# estimate is made again, since loads set after it are not seen until then.
proc built_constraints {} {
  global sdc platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc load_built_stage {db} {
  read_db $db
  load_timing
  built_constraints
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}
}

# Hold repair needs the fast corner beside the slow one. The SDC's macro derates follow one role a session, so these
# sessions take the fast role, whose early derate binds hold; setup is then repaired again in a slow session.
proc load_stage_corners {db} {
  global sdc platform flavours macros partitions lib_dir
  read_db $db
  define_corners slow fast
  suppress_message STA 1212
  suppress_message STA 1140
  foreach {role corner} {slow SS fast FF} {
    foreach flavour $flavours {
      foreach family {AO OA SIMPLE} {
        read_liberty -corner $role $lib_dir/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_211120.lib
      }
      read_liberty -corner $role $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib
      read_liberty -corner $role $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
      read_liberty -corner $role $platform/lib/NLDM/$macro.lib
    }
    foreach partition $partitions {
      read_liberty -corner $role $::env(VIEW_DIR)/${partition}_$role.lib
    }
  }
  set ::env(SIGNOFF_ROLE) fast
  set ::env(SIGNOFF_CORNER) FF
  built_constraints
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [expr {int(round([ord::microns_to_dbu $value]))}]
}

# Partitions route to M6 and the top to M7, as the locked limits say. The global-route derating of a quarter on every
# layer is also what the placer's congestion estimate reads. At the top, the global router gives M7 no capacity over
# the partitions (its M7 resources are about what the channels alone hold), so north-south wires must use the
# channels, and four of them overflowed over the bank with the channels' vertical layers derated by a quarter. The
# top's routing is about 20% used, so M3 and M5 are derated by 15% there and M7, which holds only long straight
# wires, by 10%; the same placement then routed globally with no overflow. With 109 more hold buffers in the second
# pass, 25 gcells overflowed by one track on M4 to M6 in the north channel above the bank, where the tiles' weight,
# fill and field nets run east and west: M4 and M6 are derated by 20% there.
set routing_top_layer [dict get {tile M6 bank M6 top M7} $level]
proc routing_layers {} {
  global routing_top_layer level
  set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
  set_global_routing_layer_adjustment M2-$routing_top_layer 0.25
  if {$level eq "top"} {
    set_global_routing_layer_adjustment M3 0.15
    set_global_routing_layer_adjustment M5 0.15
    set_global_routing_layer_adjustment M7 0.10
    set_global_routing_layer_adjustment M4 0.20
    set_global_routing_layer_adjustment M6 0.20
  }
}

# clock port of a register pin, back through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        foreach input [[$term getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next $input
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
