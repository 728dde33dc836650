# The routed top read through the partitions' views, as sign-off reads it, under the functional SDC: the worst setup
# and hold slack at every signal pin of every partition, for flat timing to read the same pins.
set role [dict get {SS slow FF fast} $::env(INTERFACE_CORNER)]
source flow/setup.tcl
load_built_stage $build/final.odb
read_spef $build/final.spef

set stream [open $::env(INTERFACE_OUT) w]
set count 0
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
  }
}
close $stream
puts "interface views: $count partition pins at $::env(INTERFACE_CORNER)"
if {!$count} {
  error "interface views: no partition pin"
}
