# Bad inputs for the flow check, each with one planted fault: two macros on top of each other, and a cell whose
# supply pin is on no net. A session can read only one database, so the first fault is undone before the second.
# The SDC faults are made by make from the flow SDC.
source flow/setup.tcl
set out $::env(FAULT_DIR)
file mkdir $out

read_db $::env(CHECK_DB)
set macros_found {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros_found $inst
  }
}
if {[llength $macros_found] < 2} {
  error "fewer than two macros to overlap"
}
lassign $macros_found first second
lassign [$first getLocation] x y
lassign [$second getLocation] old_x old_y
set old_orient [$second getOrient]
$second setPlacementStatus PLACED
$second setOrient [$first getOrient]
$second setLocation $x $y
$second setPlacementStatus FIRM
write_db $out/overlapping_macros.odb

# the macro back in its place, then one supply pin cut
$second setPlacementStatus PLACED
$second setOrient $old_orient
$second setLocation $old_x $old_y
$second setPlacementStatus FIRM
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $out/unconnected_supply.odb
