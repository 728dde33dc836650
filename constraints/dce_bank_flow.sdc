# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# The flow leaves scan_en free, so that hold repair also sees the shift paths. It sets no driving cell, because
# write_timing_model would count the clock driver into every arc of the bank's views.
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have typical views only. Scale them to the corner by the kit's own SS/TT and FF/TT cell delay ratios
# (1.44 and 0.727), with 10% on either side for the estimate.
set macro_derates {slow {0.90 1.58} typical {0.90 1.10} fast {0.65 1.10}}
lassign [dict get $macro_derates $::env(SIGNOFF_ROLE)] early late
set_timing_derate -early $early -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late $late -cell_delay [get_lib_cells */fakeram_256x128]

# Every port is registered inside the bank: 600 ps of the period lie outside it, 400 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_max 600

# fill stream from the activation registers
set fill [get_ports {fill_start fill_extent* fill_dilation* fill_base fill_valid fill_data*}]
set_input_delay {*}$outside -max $outside_max $fill
set_input_delay {*}$outside -min 0 $fill
set_output_delay {*}$outside -max $outside_max [get_ports {fill_ready fill_done}]
set_output_delay {*}$outside -min 0 [get_ports {fill_ready fill_done}]

# rounds and stalls from the sequencer and the collection
set rounds [get_ports {round_valid round_class* round_extent* round_dilation* round_base gen_stall*}]
set_input_delay {*}$outside -max $outside_max $rounds
set_input_delay {*}$outside -min 0 $rounds
set_output_delay {*}$outside -max $outside_max [get_ports {round_start round_done}]
set_output_delay {*}$outside -min 0 [get_ports {round_start round_done}]

# step streams to the tiles
set step [get_ports {step_valid* step_pad* step_first* step_tap* step_voxel* step_data*}]
set_output_delay {*}$outside -max $outside_max $step
set_output_delay {*}$outside -min 0 $step

# reset and scan
# The reset also opens every clock gate, whose clock pin is about 150 ps ahead of the registers' on the tree. It
# comes from the top's reset synchronizer through buffers alone, so 300 ps of the period lie outside.
set reset_max 300
set_input_delay {*}$outside -max $reset_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set control [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $outside_max $control
set_input_delay {*}$outside -min 0 $control
set_output_delay {*}$outside -max $outside_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en switches only between shift clocks, 10 ns apart, and sign-off holds it constant in each mode. Its paths get
# the shift period here, so that repair does not buffer its tree for the functional period.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# The arbitration loop (the generators' registers, and each bank's address, enable and write registers beside its
# macro) keeps 100 ps of setup slack at SS, which the functional ECO may spend. The flow gives those registers' clock
# pins 100 ps more setup uncertainty than the rest; sign-off's SDCs do not, and flow/loop_report.tcl measures the
# margin against them. The partition's views are written without it, since the top would read it into the ports'
# setup arcs.
if {![info exists ::env(VIEW_CORNER)]} {
  set loop_clock_pins {}
  foreach register [all_registers -cells] {
    if {[regexp {^g_generator\[\d+\]\.u_generator\.|^(g_bank\[\d+\]\.u_sram\.(addr|ce|we)|bank_(address|ce|we))\[?} \
        [get_full_name $register]]} {
      lappend loop_clock_pins {*}[get_pins -of_objects $register -filter "name == CLK"]
    }
  }
  if {![llength $loop_clock_pins]} {
    error "dce_bank_flow.sdc: no register of the arbitration loop found"
  }
  # A pin's uncertainty replaces its clock's for both checks, so the hold figure is set again with it.
  set_clock_uncertainty -setup 130 $loop_clock_pins
  set_clock_uncertainty -hold 8 $loop_clock_pins
}
