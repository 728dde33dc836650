Second pass: the bank's port skew, and the top routed to GDS
============================================================

RTL 2fa3ae3 throughout. Flow of commit 4c4492b (the bank) and of the commit
that this file lands with (the top, whose routed hold stage aims at 10 ps).
Detailed routing at 8 threads; the top's make run from its floorplan to GDS
took 77.7 minutes.

Flow changes
------------

- flow/port_balance.tcl (9_cts, partitions): early port registers one tree
  level down (doc/timing.rst). Bank: 130 registers on 8 clock nets; tile: none,
  so the tile's results and views stand as they were.
- flow/hold_patch.tcl (10_hold and 13_eco, top only): a BUFx2 in front of each
  register input that repair_timing leaves short. In the top's 10_hold,
  repair stopped at its buffer limit (RSZ-0060) and the patch added 71
  buffers: hold +9.5 ps, setup +11.5 ps (placement estimate, SS and FF).
- global_route.tcl: at the top, up to two more setup rounds while the global
  route misses setup. The top's first round ended at -2.1 ps, the second at
  +11.1 ps.
- setup.tcl: the top derates M4 and M6 by 20% in global routing (25 gcells
  had overflowed by one track in the north channel in a trial run).
- route_eco.tcl: the top aims at 10 ps; in a trial run on the routed top, a
  5 ps aim went from -37.6 to -2.1 ps, because the whole block, its clock tree
  too, is routed again.
- flat_timing.tcl ran for the first time on a routed top: sta has no
  suppress_message, and a path end has no startpoint method (get_property
  serves); both fixed.

dce_bank (signoff run --record, SIGNOFF PASS, 27 checks)
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this pass
   * - setup WNS, func, SS
     - +38.3 ps
     - +22.8 ps
   * - hold, FF
     - +4.7 ps
     - +4.8 ps
   * - port skew, SS / TT / FF (limit 50)
     - 63.3 / 44.0 / 33.9 ps
     - 40.3 / 30.6 / 26.3 ps
   * - clock slew at TT (limit 60)
     - 36.7 ps
     - 40.3 ps
   * - routed hold stage (own read, FF): before, buffers, after
     - -0.4 ps, 28, +4.7 ps
     - -1.4 ps, 28, +4.8 ps
   * - power, TT
     - 79.1 mW
     - 79.2 mW
   * - loop at SS (make bank-loop LOOP_STAGE=final): generators / address
     - +120.5 / +216.1 ps
     - +119.3 / +239.0 ps
   * - SRAM read / write at SS (make memory-bank)
     - +169.5 ps / not recorded
     - +160.3 / +234.2 ps
   * - register clock insertion at SS (make clock-bank)
     - 217.3 to 324.0 ps
     - 221.2 to 323.6 ps
   * - scan shift (make scan-bank)
     - 2 x 1,707 pass
     - 2 x 1,707 pass

The final check (SLVT 0 of 25,496 cells, outline 150.984 x 212.760 um) passes.

hadar_dce (make build/top/final.gds, then signoff run --record, unfinished)
-----------------------------------------------------------------------

The top routed with 0 router violations after its routed hold stage, which
read -22.5 ps at FF, added 625 cells and routed the block again (own read
after it: -0.4 ps). The sign-off run had passed lock, size, structure,
design, equiv, placement, parasitics, corners, grid, routing, bench,
constrained, exceptions, sdc, gatesim, macros, power, coverage and ir
and mutants (antenna N/A) when this revision landed; drc, lvs, levels,
goals, faults and record were still running. Failed by then:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 80 pins over; worst _20289_/Y 0.4661 ns (at most 0.32)
                      slew/func/TT and FF: 2 pins over; worst fill_extent[12]$_DFF_P_/D 0.3476 ns
   FAIL  slack        setup/func/SS: -0.094609 ns, core_rst_n$_DFF_P_/QN to
                      u_act_input.g_buffer[0].u_entry_gate.u_icg/ENA; 4 of 9782 endpoints miss
                      hold/func/FF and hold/shift/FF: -0.000427 ns, 1 of 9643 endpoints
   FAIL  crossings    unlisted/func: 561 crossings with no [[crossing]] entry
   FAIL  rtl          registers: 23 of 4278 registers' next states differ from the RTL
                      (res_tlast, u_result.beat_index[0..3] and 18 more); macros: u_bank/round_class[5]
                      and [11]; 14 RTL registers and 9 netlist registers have no partner (merged by synthesis)
   FAIL  clocks       slew/func/TT: 114.44 ps (at most 60),
                      u_sequencer.g_slot[1].slot_qmul[40]$_DFF_P_/CLK; 88 of 4195 pins over

Crossings: signoff/hadar_dce.toml now lists the register port's crossings;
``signoff run signoff/hadar_dce.toml --only crossings`` passes 7 of 7 items
on this layout (shift mode not searched, as it only shifts chains).

Own checks on the routed top:

- make final-check-top: PASS; SLVT 0 of 21,194 logic cells; die 351.864 x
  234.360 um (1.5014:1); M7 reservation 58 stripes, 33.6% of the width; 133
  signal segments on M7, none in the reserved tracks.
- make clock-top: clk_core registers 295.8 to 683.1 ps at SS (mean 581.1);
  clk_cfg registers 131.8 to 210.5 ps.
- make flat-SS: FAIL; setup -94.6 ps (the reset path above), -58.2 ps across
  partitions (the top's scan path into u_tile1/step_data_q[27]/SI); hold
  +19.5 ps, +36.8 ps across partitions. flat-FF had not finished.
- scan-top, four-state and ir-share were not run on this layout.

A trial run of the top in a scratch folder (same placement input, 5 ps hold
aim) read the same kinds of misses with sign-off's timing checks alone:
setup -30.9 ps on the act_extent registers, clock slew 111.9 ps, 83 slew
pins at SS.

The picture runs/hadar_dce_routed.png is the routed top (flow/picture.tcl:
cell density in grey, partitions in blue).
