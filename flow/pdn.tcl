source flow/setup.tcl
load_stage $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "top"} {
  # Rails on M1 and M2 follow the rows, M5 and M6 straps cross the whole block at 5.4 um, ten rows, and the supply
  # pins are the M6 straps. The macro grid puts M5 straps over the macros' M4 supply bars.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
} else {
  # The channels get rails and M5 and M6 straps like the partitions. M7 straps cross the whole engine in the two
  # thirds of the tracks left free, and join the partitions' M6 supply pins. V6 cuts are set 78 nm apart, since
  # pdngen's own arrays break the 45 nm cut spacing.
  source flow/plan.tcl
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  set m7_offset [expr {$m7_reserved + $m7_strap_offset - [microns [[[block] getCoreArea] xMin]]}]
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_period \
    -offset $m7_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

  define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE -halo {0 0 0 0} \
    -grid_over_boundary
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# every supply net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
