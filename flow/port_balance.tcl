# Port registers of a partition: those on a path from a data input, or to an output, other than the scan ports. At
# every corner their clocks must arrive within 50 ps of the mean arrival at the registers (the locked port skew). In
# the bank's first pass the tree builder left 21 of its 938 port registers 55 to 63 ps early at SS, on leaves near
# the root and on one register hung on a level-3 net. Once the tree is built and the constraints are read with it,
# each clock net whose registers sit more than port_early ps before the mean has its early registers moved behind
# a buffer of their own, one tree level down, and the round is repeated until none is left or port_rounds are spent.
# The estimate on M5 read 2 to 4 ps earlier than the routed tree in that pass, and the routed mean 24 ps earlier.

# register cells: scan flops, plain flops and latches, clock gates and the SRAMs, where a port path stops
proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [$master getName]]}]
}

proc is_scan_port {name} {
  return [expr {$name eq "scan_en" || [string match scan_in* $name] || [string match scan_out* $name]}]
}

# Flops reached from the data inputs through logic, by their D (not SE, SI or CLK), and flops that reach the outputs.
proc port_registers {} {
  set found {}
  set seen {}
  set work {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [is_scan_port [$bterm getName]]} {
      continue
    }
    lappend work $net
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_sequential $master]} {
        if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] ni {SE SI CLK}} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend work [$out getNet]
        }
      }
    }
  }
  set seen {}
  set work {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [is_scan_port [$bterm getName]]} {
      continue
    }
    lappend work [$bterm getNet]
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_sequential $master]} {
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal]} {
          lappend work [$in getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# clock arrival at a register's clock pin, midway between early and late, in ps
proc clock_arrival {name} {
  set pin [get_pins $name/CLK]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc balance_port_registers {clock buffer port_early port_rounds} {
  set ports [port_registers]
  puts "port balance: [llength $ports] port registers"
  set moved 0
  for {set round 1} {$round <= $port_rounds} {incr round} {
    set mean [mean_clock_arrival $clock]
    # clock nets that carry an early port register
    set nets {}
    foreach name $ports {
      set arrival [clock_arrival $name]
      if {$arrival < $mean - $port_early} {
        set net [[[block] findITerm $name/CLK] getNet]
        dict set nets [$net getName] $net
      }
    }
    puts [format "port balance: round %d, mean %.1f ps, %d clock nets with a port register more than %d ps early" \
      $round $mean [dict size $nets] $port_early]
    if {![dict size $nets]} {
      break
    }
    # Every early register on such a net moves, ports or not, so that neighbours on one leaf stay together.
    set count 0
    dict for {name net} $nets {
      set loads {}
      set sx 0
      set sy 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          continue
        }
        if {[clock_arrival [$inst getName]] < $mean - $port_early} {
          lappend loads [get_pins [$inst getName]/CLK]
          lassign [$inst getLocation] x y
          incr sx $x
          incr sy $y
        }
      }
      set n [llength $loads]
      set location [list [microns [expr {$sx / $n}]] [microns [expr {$sy / $n}]]]
      insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
        -buffer_name clkbuf_port_${round}_$count -net_name clknet_port_${round}_$count
      foreach new [[block] getNets] {
        if {[string match clknet_port_${round}_${count}* [$new getName]]} {
          $new setSigType CLOCK
        }
      }
      puts [format "port balance: %d registers of %s behind clkbuf_port_%d_%d" $n $name $round $count]
      incr moved $n
      incr count
    }
    estimate_parasitics -placement
  }
  set mean [mean_clock_arrival $clock]
  set worst 0
  set worst_name ""
  foreach name $ports {
    set off [expr {[clock_arrival $name] - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
  }
  puts [format "port balance: %d registers moved; worst port register %s at %+.1f ps from the mean of %.1f ps" \
    $moved $worst_name $worst $mean]
}
