# Hold that repair_timing leaves (RSZ-0064). At the top, the registers behind the sequencer's descriptor gate are
# clocked about 200 ps after the neighbours that feed their scan inputs, and repair stopped at -38.5 ps there with
# three buffers on each such input. Each round puts as many BUFx2 as the miss needs, at 11 ps each, right in front of
# every register input that still misses hold by less than the margin, as long as that input keeps 60 ps of setup
# slack. With estimate 0 (a
# session that read extracted parasitics), the new short nets go without an estimate, which would replace the SPEF.
proc patch_hold {margin rounds {estimate 1}} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set ends [get_full_name $pin] [list $pin [get_property $path slack]]
    }
    puts "hold patch: round $round, [dict size $ends] register inputs under $margin ps"
    if {![dict size $ends]} {
      break
    }
    set count 0
    dict for {name entry} $ends {
      lassign $entry pin slack
      set setup [get_property $pin slack_max]
      if {$setup < 60} {
        puts [format "hold patch: %s left at %.1f ps of hold, with %.1f ps of setup" $name $slack $setup]
        continue
      }
      # as many buffers as the miss needs at 11 ps each at FF, while 60 ps of setup stays at 18 ps each at SS
      set needed [expr {max(1, int(ceil(($margin - $slack) / 11.0)))}]
      set allowed [expr {max(1, int(($setup - 60) / 18.0))}]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      for {set i 0} {$i < min($needed, $allowed)} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
          -buffer_name hold_patch_${round}_${count} -net_name hold_patch_net_${round}_${count}
        incr count
      }
    }
    incr added $count
    if {!$count} {
      break
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  puts "hold patch: $added buffers added"
}
