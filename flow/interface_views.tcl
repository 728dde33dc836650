# The routed top read through the partitions' views, as sign-off reads it, under the functional SDC: the worst setup
# and hold slack at every signal pin of every partition, for flat timing to read the same pins, and the edge that the
# top delivers at each input pin, which must stay within the edge that the views are written for.
set role [dict get {SS slow FF fast} $::env(INTERFACE_CORNER)]
source flow/setup.tcl
load_built_stage $build/final.odb
read_spef $build/final.spef

set edge $::env(INTERFACE_EDGE)
set stream [open $::env(INTERFACE_OUT) w]
set count 0
set over {}
set slowest 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_register_clock] || [llength [get_property $pin clocks]]} {
      continue
    }
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "-"}]
    }
    puts $stream [join [list [get_full_name $pin] [get_property $pin direction] {*}$values]]
    incr count

    # scan inputs are timed only in the shift mode, at 10 ns
    if {[get_property $pin direction] eq "input"} {
      set slew [get_property $pin slew_max]
      if {[regexp {/scan_(in|en)} [get_full_name $pin]]} {
        continue
      }
      set slowest [expr {max($slowest, $slew)}]
      if {$slew > $edge} {
        lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
      }
    }
  }
}
close $stream
puts [format "interface views: %d partition pins at %s, slowest input edge %.1f ps against %s ps" $count \
  $::env(INTERFACE_CORNER) $slowest $edge]
if {!$count} {
  error "interface views: no partition pin"
}
foreach line [lrange $over 0 19] {
  puts "interface views: edge over $edge ps at $line"
}
if {[llength $over]} {
  error "interface views: [llength $over] partition inputs see an edge slower than the views' $edge ps"
}
