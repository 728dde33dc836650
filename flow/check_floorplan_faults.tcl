# Bad inputs for the floorplan check, from a placed tile: the weight buffer mirrored so that its pins face east, and
# one scan chain cut open. A session can read only one database, so the first fault is undone before the second.
source flow/setup.tcl
set out $::env(FAULT_DIR)
file mkdir $out
read_db $::env(CHECK_DB)

set ram NULL
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set ram $inst
  }
}
if {$ram eq "NULL"} {
  error "no weight buffer to mirror"
}
$ram setPlacementStatus PLACED
$ram setOrient MY
$ram setPlacementStatus FIRM
write_db $out/mirrored_macro.odb

$ram setPlacementStatus PLACED
$ram setOrient R0
$ram setPlacementStatus FIRM
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_db $out/cut_chain.odb
