# Checks of a block's database after global placement: every endpoint constrained, every SDC name matched, every
# macro legal and every supply pin joined. Each miss is printed and the run fails; so does any missing input.
source flow/setup.tcl
set db $::env(CHECK_DB)
set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc}]
set misses 0
proc miss {text} {
  global misses
  puts "flow check: $text"
  incr misses
}
foreach file [list $db $check_sdc] {
  if {![file readable $file]} {
    puts "flow check: missing input $file"
    exit 1
  }
}
read_db $db
load_timing
source $platform/setRC.tcl

# constraints that match nothing
sta::redirect_string_begin
set failed [catch {read_sdc $check_sdc} message]
set said [sta::redirect_string_end]
if {$failed} {
  miss "$check_sdc stops: $message"
}
foreach line [split $said \n] {
  if {[regexp {not found|no valid objects|matched nothing} $line]} {
    miss "$check_sdc: [string trim $line]"
  }
}

# unconstrained endpoints, unclocked registers and the like
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set said [string trim [sta::redirect_string_end]]
foreach line [split $said \n] {
  if {[string trim $line] ne ""} {
    miss "timing setup: [string trim $line]"
  }
}

# macros: inside the core, on the placement grid, of a legal orientation, apart from each other
set core [[block] getCoreArea]
set site_width [dbu 0.054]
set row_height [dbu 0.27]
set placed {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % $row_height > [dbu 0.048]} {
    miss "macro $name is off the row grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    miss "macro $name has orientation [$inst getOrient], which turns its pins off their layer's direction"
  }
  foreach other $placed {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "macros $name and $other_name overlap"
    }
  }
  lappend placed [list $name $box]
}

# supplies: every supply pin on its net, and each net in one piece
foreach inst [[block] getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      miss "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[[block] findNet $net] eq "NULL"} {
    miss "no $net net"
    continue
  }
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    miss "$net is not in one piece: $message"
  }
}

puts "flow check: $misses misses"
exit [expr {$misses > 0}]
