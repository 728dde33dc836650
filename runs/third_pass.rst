Third pass: the top closed on its routed block
==============================================

RTL 2fa3ae3 throughout. The partitions are those of the second pass (tile:
flow 54528f2, bank: flow 4c4492b); the flow edits of this pass change no
command that a partition runs, and their stage signatures were written again.
The top was built again by make from 7_repair, at 8 threads a stage.

Causes read in the second pass's top sign-off
---------------------------------------------

- Setup -94.6 ps at SS from the core reset register to four clock-gate
  enables: the routed hold stage read FF alone, and its hold repair put five
  BUFx2 on the reset's stem (core_rst_n fans out to the partitions' rst_n
  pins and to the top's logic). On the routed block before that stage the
  path had met setup; the block's worst was -15.4 ps on u_tile1/scan_in[0].
- Clock slew 114.4 ps at TT on 88 registers behind the sequencer's second
  descriptor gate: the gate's registers lie along the south channel, and one
  leaf net, cut at 60 um by repair_clock_nets, still spanned 86 um with seven
  registers.
- Data slew up to 466 ps at SS on 80 drivers: INVx2 and BUFx2/3 cells driving
  the sequencer's static layer fields (qmul, qshift) and the weight buses
  180 to 260 um to two tiles each; placement and global-route estimates had
  put them under 320 ps.
- rtl: synthesis replaced round_class bits 5 and 11 and layer_last_beat
  bit 0, which load only 1 and have no reset, by constants, and kept the
  result queue's two 10-bit last-beat entries as one 20-bit register.

Flow changes
------------

- repair.tcl and global_route.tcl (top): repair_design -max_wire_length 100.
  7_repair: 386 long wires, 734 buffers; global routing: 300 and then 33
  long wires, 355 buffers.
- top_clock.tcl: repair_clock_nets -max_wire_length 40 (was 60).
- route_eco.tcl (top): SS loaded beside FF; repair_design, then
  repair_timing -setup -setup_margin 5, then hold with -setup_margin 0, no
  utilization cap (with the 85% cap, hold repair stopped with RSZ-0050). In
  the incremental global route, setup repair stopped with GRT-0703 (no
  segment at a pin), so at the top the repairs work from placement
  estimates and the block is routed globally again.
- route_fix.tcl (new stage 14_fix, top only): the same repairs with small
  margins on the extracted 13_eco block, then only new, resized and moved
  cells are placed and only the nets on them are routed again.
- signoff/hadar_dce.toml: a [[retimed]] entry for the constant-folded and
  merged registers; ``signoff run --only rtl`` on the second pass's netlist
  then passed (151 s), resting 16 of 14,162 compare points on 20,000 random
  cycles, of which 6 (u_bank/round_class[5] and [11], res_tlast,
  u_result.queue_count, and one more) never changed in those cycles.
- flow.mk: FLOW_THREADS is 8 by default.

Routed hold stage, top (build/top/13_eco.log, own read with sign-off's port drivers)
------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - read
     - setup, SS
     - hold, FF
     - slew misses, SS
   * - routed (12_route)
     - -17.0 ps (u_tile0/scan_in[0])
     - -29.4 ps
     - 4 (336 ps)
   * - after repair, estimate
     - +5.0 ps
     - +10.0 ps
     - 0
   * - routed again (13_eco)
     - -6.5 ps (scan_out[2])
     - -7.5 ps
     - 4 (333 ps)

The stage added 509 cells net (4 repeaters, 1 setup buffer and 507 hold
buffers, less 3 buffers that setup repair removed) and resized one; routing the whole block again then moved hold by up to
17 ps.

Sign-off of the 13_eco layout (signoff run --record -j 8, stopped in drc)
------------------------------------------------------------------------

Passed: lock, size, structure, design, equiv, parasitics, placement,
corners, grid, crossings (7 of 7), routing, bench, constrained, exceptions,
sdc, gatesim, macros, coverage, power, ir, mutants, rtl and lvs; antenna is
N/A for the kit. clocks passed all 16 measured items and failed only on its
stale pending row. Failed:

.. code-block:: text

   electrical  slew/func/SS and shift/SS: 4 pins over; worst _20903_/A 0.3332 ns (at most 0.32)
   slack       output_setup/func/SS: -0.00629 ns, u_tile1/scan_out[0] to scan_out[2]
               hold/func/FF and shift/FF: -0.007461 ns, tile_qmul[21] to
               u_sequencer.g_slot[0].slot_qmul[26]$_DFF_P_/SI; 16 of 9643 endpoints

The run was stopped in its DRC deck to give its cores to the 14_fix stage,
so drc, levels, goals, faults and record did not run on this layout.

ECO on the routed top (14_fix)
------------------------------

A trial of flow/route_fix.tcl at 6 threads on the 13_eco block read it as
sign-off had (setup -6.5 ps, hold -7.5 ps, 4 slew pins), added 38 cells
(2 repeaters, 36 hold buffers), resized one, moved 40 cells in all, and
routed 83 nets again: 295 violations after the first pass, 0 after the
third iteration, 35 minutes. Its own read after routing: setup +2.4 ps,
hold +4.6 ps, no slew or load miss.

Reproducibility
---------------

A clean clone of 98141a5 built the tile from its sources at 8 threads: its
1_synth.v, every stage database to 13_eco, final.def, final.v and all four
views equal the tile in the build folder byte for byte; final.spef differs
only in its date line, and KLayout's strmcmp finds no difference between the
two final.gds files (it lists the missing cells when given the bank's GDS
instead). The bank's clean build equalled
the build folder's through 11_grt, and was stopped in detailed routing for
the cores.

hadar_dce, 14_fix layout (make build/top/final.gds, then signoff run --record -j 13)
-----------------------------------------------------------------------------------

The make run rebuilt the top from 7_repair to GDS at 8 threads (14_fix made
the same repairs as its trial: 38 cells added, one resized, 83 nets routed
again, 0 router violations; own read +2.4 ps setup, +4.6 ps hold).

Sign-off: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt,
faults and record not applicable). Figures written to runs/signoff.csv:
setup +2.4 ps (setup_slack_ns 0.002366), hold +4.6 ps (hold_slack_ns
0.004642), 19,792 timed endpoints, power 219.9 mW at TT (each partition
counted with its own run's power), 14,117 synthesized cells, wire length
234,777 um. Among the checks: clocks (slew and port skew), electrical,
crossings (7 of 7), rtl (7 of 7; 16 of 14,162 compare points rest on
20,000 random cycles behind the [[retimed]] entry, and 6 of them never
changed in those cycles), lvs (7 of 7; ASAP7 has no LVS deck, so the wires
were traced to the cells' pins), drc (3 of 3; the deck on 173 of the die's
864 windows, 88,455 markers in 15 rules that stock blocks break too), ir
(0.76% on VDD, 0.79% on VSS), mutants and gatesim. The run took 75 minutes
at -j 13; the DRC deck ended at 4,320 s.

Own checks on this layout:

- make flat-SS: FAIL; setup -32.0 ps, all of it across partitions: the
  top's scan_in[0] port (input budget 400 ps at the top) through the top's
  wire buffers into u_tile0's hold buffers and its first chain register
  (u_tile0/step_data_q[27]/SI), and -20.1 ps from core_rst_n through
  u_tile0/rst_n to u_tile0's weight clock gate enable; hold +23.3 ps (+33.4
  ps across partitions). The top's sign-off with the tile's views reads
  both paths as met; the gap is not yet explained.
- make flat-FF: PASS; setup +197.2 ps, hold +4.2 ps (+11.0 ps across
  partitions).
- make clock-top: clk_core registers 397.5 to 834.9 ps at SS (mean 674.7,
  3,862 pins); clk_cfg 131.1 to 245.4 ps (338 pins).
- make final-check-top: PASS; SLVT 0 of 22,374 logic cells; M7 reservation
  58 stripes, 33.6% of the width; 125 signal segments on M7, none in the
  reserved tracks.
- make scan-top: PASS; 13 chains, 20,937 scan flops through the top's and
  the partitions' routed netlists, 171.5 s.
- make four-state: PASS (RTL, Icarus).
- make ir-share: PASS; tile 0.76%, bank 0.66%, top 0.79%: the worst partition plus the top, 1.55%, against 3.0%.

The picture runs/hadar_dce_routed.png is this layout (flow/picture.tcl:
cell density in grey, partitions in blue).
