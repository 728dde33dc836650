source flow/setup.tcl
set stage $::env(CLOCK_STAGE)
load_built_stage $build/$stage.odb
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
}
source /opt/signoff/sdc.tcl

# insertion delay at every register clock pin, the SRAMs' and the scan lockup latches' clock pins apart (the top's
# latches stand on the leaf of the flop that launches into them)
set found [::clock_arrival::latencies]
file mkdir $build/reports
set report [open $build/reports/${stage}_clock.txt w]
dict for {clock pins} $found {
  set registers {}
  set memories {}
  set latches {}
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $cell]} {
      lappend memories $time
    } elseif {[string match DLL* $cell]} {
      lappend latches $time
    } else {
      lappend registers $time
    }
  }
  foreach {group times} [list registers $registers memories $memories "lockup latches" $latches] {
    if {![llength $times]} {
      continue
    }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "clock %s %s: %d pins, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" $clock $group \
      [llength $times] [expr {[lindex $sorted 0] * 1e12}] [expr {$mean * 1e12}] [expr {[lindex $sorted end] * 1e12}] \
      [expr {([lindex $sorted end] - [lindex $sorted 0]) * 1e12}]]
    puts $line
    puts $report $line
  }
}
close $report
