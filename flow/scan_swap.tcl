source flow/setup.tcl
load_stage $build/3_pdn.odb

# Each DFFHQN becomes the SDFH of the same drive and flavour: both hold QN, so the logic is unchanged. The scan input
# stays open until the chains are stitched after placement.
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    error "[$inst getName] is already a scan flop ($name)"
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  set old_name [$inst getName]
  set scan [odb::dbInst_create [block] $twin ${old_name}_scan]
  foreach term {CLK D QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $old_name
  incr swapped
}
if {[llength $kept]} {
  error "flops without a scan twin: [join $kept {, }]"
}
global_connect
puts "scan swap: $swapped flops"

save_stage 4_scan
