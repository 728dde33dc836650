# clk_core and clk_cfg
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Scan shift is off in the functional mode, which also holds every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets outside the engine, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# activation stream, north edge
set act_in [get_ports {act_tdata* act_tvalid act_tlast}]
set_input_delay {*}$core -max 450 $act_in
set_input_delay {*}$core -min 0 $act_in
set_output_delay {*}$core -max 450 [get_ports act_tready]
set_output_delay {*}$core -min 0 [get_ports act_tready]

# weight stream, north edge
set wgt_in [get_ports {wgt_tdata* wgt_tvalid wgt_tlast}]
set_input_delay {*}$core -max 400 $wgt_in
set_input_delay {*}$core -min 0 $wgt_in
set_output_delay {*}$core -max 400 [get_ports wgt_tready]
set_output_delay {*}$core -min 0 [get_ports wgt_tready]

# result stream, south edge
set res_out [get_ports {res_tdata* res_tvalid res_tlast}]
set_input_delay {*}$core -max 500 [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]
set_output_delay {*}$core -max 500 $res_out
set_output_delay {*}$core -min 0 $res_out

# register port on clk_cfg
set cfg_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg -max 4000 $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set_output_delay {*}$cfg -max 4000 $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# resets and scan, 40% of the period of their clock
set core_control [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 400 $core_control
set_input_delay {*}$core -min 0 $core_control
set_input_delay {*}$cfg -max 4000 [get_ports {rst_cfg_n scan_in[12]}]
set_input_delay {*}$cfg -min 0 [get_ports {rst_cfg_n scan_in[12]}]

# The scan inputs reach only the chains' SI pins, which scan_en, held low in this mode, leaves unselected (make
# scan-ports checks both on the routed engine). The shift mode times them.
set_false_path -from [get_ports scan_in*]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$cfg -max 4000 [get_ports scan_out[12]]
set_output_delay {*}$cfg -min 0 [get_ports scan_out[12]]

# The clocks are asynchronous. Every path between them ends on a two-flop synchronizer (command and answer toggles,
# Gray-coded status and count, and each domain's reset seen from the other) or on a register that copies the command
# fields, which stay static until the synchronized toggle has arrived. Bound them at one clk_core period without
# clock latency, and leave out hold, which has no meaning between unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# The reset pins are asynchronous and enter only the first stage of their two-flop synchronizers. Bound each at its
# input delay plus 600 ps inside the engine, without clock latency, and leave out hold. The input delay counts from
# the registers' mean clock arrival, which the bound therefore adds (the slowest corner's, where several are loaded;
# none before the tree): with a fixed bound, a tree of 590 ps left the core reset 51 ps short.
proc latest_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latest 0.0
  dict for {corner time} $means {
    set latest [expr {max($latest, [sta::time_sta_ui $time])}]
  }
  return $latest
}
set_max_delay [expr {1000 + [latest_mean_arrival clk_core]}] -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay [expr {4600 + [latest_mean_arrival clk_cfg]}] -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
