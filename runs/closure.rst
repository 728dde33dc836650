Closure of the base revision, first pass
========================================

The third pass (RTL 2fa3ae3) ended in SIGNOFF PASS at every level, but flat
timing at SS failed across partitions by 32.0 ps on the top's scan_in[0]
into u_tile0's first chain register and by 20.1 ps from the core reset
through u_tile0/rst_n to the tile's weight clock gate enable. The top's
sign-off, reading the tile through its timing view, found +3.8 and +30.1 ps
on the same paths. This pass fixed the views and both causes, re-signed the
partitions against the outline goals, and rebuilt the top five times. None
of the top's first five rebuilds reached detailed routing; the fourth pass
(run 12) was routed and missed setup, and the fifth (run 16) ends in SIGNOFF
PASS at the RTL of CL-3.

Views
-----

write_timing_model sets the SDC's derates aside while it measures (OpenSTA,
MakeTimingModel, the SDC it saves and restores), and it measured every input
for an ideal edge. flow/views.tcl now measures every input constraint and
output arc again with the derates, by the model's own margin formula, and
writes the slow and typical views for a 150 ps edge. On the tile's
layer_wgt_half the setup constraint went from -50.6 to +8.0 ps.

The last 11 ps on scan_in[0] were the edge. Read on the third pass's routed
top under its old functional SDC, with tile views that carry the derates and
were written for three edges, the two paths bracket flat timing:

.. list-table::
   :header-rows: 1

   * - path at SS
     - view, ideal edge
     - view, 40 ps
     - view, 100 ps
     - flat
   * - scan_in[0] through u_tile0/scan_in[0]
     - -12.5 ps
     - -27.7 ps
     - -43.1 ps
     - -32.0 ps
   * - core reset through u_tile0/rst_n
     - +8.9 ps
     - -5.9 ps
     - -22.6 ps
     - -20.1 ps

The derates alone move scan_in[0] by 16.3 ps, as the earlier estimate had
it, and the edge by 15.2 ps at 40 ps and 30.6 ps at 100 ps. Flat timing
lies where an edge of about 55 ps would put it on scan_in[0] and about 92 ps
on the reset, so the earlier estimate, which took 110 ps for every pin, put
the scan input's edge too slow. The load of the tile's input wire is in the
view as the pin's capacitance (0.955 fF on scan_in[0]) and needed no term
of its own. The routed third-pass top delivers up to 162.3 ps at a
functional partition input and 204.4 ps at a scan input (u_tile2/scan_in[1]).

Read pin by pin with views at a 100 ps edge (make interface-SS and
interface-FF on the third pass's top), the views gave less slack than flat
timing at all 40 pins listed at SS, by 2.5 to 28.8 ps, and at all 20 at FF,
by 2.8 to 3.8 ps, so sign-off through them is conservative.

Causes fixed
------------

* Core reset. The synchronizer's output crossed the engine in 390 ps of
  wire and buffers (674.5 to 1065.5 ps in the flat path), and the tile's own
  341 ps then brought it to the clock gate. The tile's 300 ps budget outside
  is right for a reset that leaves a register beside the partition, so the
  distribution was wrong, not the budget. The top now has a registered copy
  of the synchronized reset for its own logic and one beside each
  partition's rst_n (CL-1), and the core reset acts from the fourth
  clk_core edge. The top bench passes 15 of 15 items with the reset model
  moved to the fourth edge.
* scan_in[0]. The path is not functional: the func mode holds scan_en at 0,
  and every scan_in bit reaches only an SI pin through buffers. The
  functional SDC has a false path from scan_in, with that reason, and make
  scan-ports checks the three facts on the routed netlists. On the third
  pass's netlists it passes (20,937 scan flops, 13 chain inputs, 21,184
  pins behind scan_en) and it fails on a data pin moved onto a chain input
  and on an SE pin cut off.
* rtl check. The four registers that synthesis folded to constants are
  assigned in the RTL (CL-2), so the [[retimed]] entry is gone. Not yet
  judged by sign-off.

Partitions
----------

Neither partition's RTL or layout changed. Signed off again with the outline
goals (signoff run --record -j 4), both pass with their earlier figures:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - die area
     - setup at SS
     - hold at FF
   * - dce_tile
     - SIGNOFF PASS, 28 checks
     - 8,960.1 um2 (goal 9,000)
     - +30.0 ps
     - +3.9 ps
   * - dce_bank
     - SIGNOFF PASS, 28 checks
     - 32,123 um2 (goal 32,200)
     - +22.8 ps
     - +4.8 ps

Rebuilds of the top
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - where it ended
     - cause found
   * - 6
     - reset copies, views with a 100 ps edge and pin limit
     - global route, overflow 138 (GRT-0116); hold -74.4 ps after 6,658
       hold buffers
     - the status synchronizer's first stages drawn 190 um north, so
       clk_cfg's free registers reached 574 ps against 178 ps behind the
       shadow gates; the views' pin limit added 1,023 buffers in global
       placement
   * - 7
     - synchronizer first stages beside their second stages, 150 ps edge
     - 6_stitch, stopped by its own check (no second stage found through
       the placer's buffers)
     - the script followed only one level of buffers
   * - 8
     - the same, fixed
     - global route, overflow 133
     - 5_global_place from run 6 reused: its signature did not hold the
       views
   * - 9
     - views without a pin limit, the top's reset copy beside the
       synchronizer
     - stopped during global route, on the same stale placement
     - as run 8
   * - 10
     - every top stage depends on the views; hold patch sized to the miss
     - stopped in global route at -766.7 ps (u_tile3/layer_wgt_half)
     - the sequencer's layer gate stood in the east channel while its
       registers lay west of the bank, which clocked them 344 ps behind the
       gate
   * - 11
     - clock gates at their registers' centre
     - global route stopped with GRT-0228 during repair, at -345.9 ps on
       u_tile3/layer_wgt_half; the descriptor gates' enables -110.9 ps
       after the tree
     - gate groups split across the bank: moving a gate to its registers
       lengthens its enable path, leaving it lengthens the gated tree

   * - 12
     - RTL CL-3 (a reset copy for each top unit, the round fields
       registered, each tile's layer_start and fields behind a gate of its
       own), the field registers placed beside their tile pins
     - routed; setup +10.7 ps after the hold stage (3,834 hold buffers,
       against 6,658 in run 6), +1.8 ps after global routing with no
       overflow, 0 violations after detailed routing; -48.1 ps after the
       routed hold stage (13_eco); 14_fix stopped twice with DRT-1231 at
       u_result.g_fifo[1].g_entry[29].entry[1]/SI
     - the field registers of the north tiles stood at the die's north
       edge, 400 um from the slot select, while their path to the tile pin
       kept 545.8 ps; the router's pin access failed on a held wire whose
       cut end lies on its own pin at a gcell line (eco/cut_ends.py)
   * - 13
     - as 12, with the field registers at the slot registers' centre
     - global route overflowed on 21,321 gcell edges (M2 10,483, GRT-0116)
       and was not taken further
     - 176 registers drawn to one point in the south channel, with their
       wires to all four tiles starting there

Runs 6 to 9 also found the views' max_transition binding global placement,
which is why the 150 ps bound is now held by 14_fix and the interface check
instead.

Two scratch runs of the same flow and RTL to global routing, outside make,
show the views' share. With the third pass's views (no derates, ideal edge,
6 threads) the first global route read -358.6 ps and the stage's three
repair rounds ended at -12.9 ps, as the third pass had done. With views
that carry the derates at a 100 ps edge (8 threads), setup read -127.6 ps
after the hold stage against +11.5 ps, the first global route read
-250.0 ps, and the repair stopped with GRT-0229 at -316.2 ps, again on
u_tile3/layer_wgt_half. After the hold stage its worst endpoints were
u_bank/round_extent[5] at -127.6 ps, where the sequencer's slot select
reaches the bank's round inputs without a register, and the two descriptor
gates' enables at -62.8 ps. The 150 ps edge and the derates raise every
partition input's setup constraint by about 40 to 60 ps, and the top's long
paths to the tiles behind gated trees no longer fit. The next pass has to
take these paths apart at the top: a register between the sequencer's slot
select and the bank's round inputs, the layer fields (layer_wgt_half among
them) registered for each tile beside it, and each clock gate's registers
kept on one side of the bank, so that neither its enable nor its gated tree
crosses the bank. Writing the views for a smaller edge that the top then
holds (the flat readings correspond to 55 to 92 ps) would recover part of
the 40 to 60 ps, not all of it.

Fourth pass (RTL CL-3)
----------------------

Run 11's reports named three causes, and RTL change CL-3 (doc/design_review.rst)
took them apart at the RTL: a reset copy for each unit of the top, placed at the
centre of its loads, the round fields registered at the start of the run, and
each tile's own copy of layer_start and its fields behind a clock gate of its
own. The descriptor gates' enables, -110.9 ps after the hold stage in run 11,
and the round inputs no longer appear among the failing endpoints. The top's
cells, from make cells-top on the routed top of run 12:

.. list-table::
   :header-rows: 1

   * - kind
     - third pass
     - run 12
   * - synthesized logic still placed
     - 13,302
     - 13,611
   * - hold buffers
     - 4,807
     - 4,188
   * - repair buffers and repeaters
     - 2,257
     - 3,384
   * - clock tree (buffers, inverters, dummy loads)
     - 1,642
     - 1,686
   * - port buffers
     - 366
     - 366
   * - placed, with ties
     - 22,376
     - 23,237

14_fix now runs two rounds (flow/route_fix.tcl with FIX_FROM and FIX_TO),
and routes again every held net whose wire has a cut end on one of its own
pins at a gcell line (eco/cut_ends.py, 14 nets). The first round's reroute
had left one net of the result unit's reset tree at 88 fF and 1,721 ps of
slew, -660.0 ps at u_result.g_fifo[1].u_head_gate, which the second round's
repair buffered. After the second round the flow reads -21.1 ps at SS and
+4.7 ps of hold at FF.

The 13 endpoints that still miss setup are tile 1's field registers, on the
path from the sequencer's slot select (start_older, then the next_slot select
of 36 loads a buffer) across the engine to the register beside u_tile1's pins
at the die's north edge. The path from those registers into the tile keeps
545.8 ps. Run 13 drew the registers to the slot registers instead and failed
global routing, so the next pass has to split the distance between the two
sides of the register: clock tile 1's and tile 0's field gates later by about
100 ps, or place the groups at the middle of the channel beside the bank.

.. list-table:: Flat timing and the interface on the routed top of run 12
   :header-rows: 1

   * - check
     - result
   * - make flat-SS
     - setup -21.1 ps (the field path above), hold +18.1 ps; across
       partitions setup +54.8 ps and hold +38.7 ps
   * - make flat-FF
     - pass: setup +201.2 ps, hold +3.9 ps; across partitions setup +274.3
       ps, no hold path among the 2,000 worst endpoints
   * - make interface-SS
     - pass: slowest partition input edge 132.9 ps against the views' 150 ps;
       at the 20 worst pins the views read 9.5 to 39.0 ps below flat timing
       (runs/interface_SS.txt)
   * - make interface-FF
     - pass: slowest partition input edge 101.2 ps; at the 20 worst hold
       pins the views read 3.0 to 5.9 ps below flat timing
       (runs/interface_FF.txt)

Sign-off of the fourth pass
---------------------------

signoff run signoff/hadar_dce.toml --record on the routed top of run 12
ended in SIGNOFF FAIL with 26 checks passing. Setup at SS is -21.063 ps on
13 of 10,013 endpoints (the field path above), and the hold figure is
+4.7 ps. The rtl check passes without a [[retimed]] entry
(CL-2), as do equiv, lvs, ir, gatesim, bench, coverage and mutants (28 of 30,
17 of 20 control). Crossings failed for want of an entry for scan_in, which
the functional false path makes asynchronous; with the entry added it passes
(signoff run --only lock,crossings). drc passes (the deck on 173 of 864
windows). levels failed because the tile's sign-off record predates this
RTL's top files, which the tile's bench reads, so the tile has to be signed
off again at this RTL. make scan-top, scan-ports, scan-ports-faults, clock-top,
final-check-top and four-state pass on this layout; four-state first failed
because it still took the core reset to act from the third edge (CL-1 moved
it to the fourth).

The ECO engine (signoff/hadar_dce_eco.toml) read the same top with the ECO
bank's views and GDS. It failed slack on the same 13 endpoints and lvs,
since the merge of its GDS had placed the three mirrored tiles at their
unmirrored origins (flow/handoff.mk fixed, the GDS merged again, and lvs then
passes: signoff run --only lock,frozen,lvs), and its
[frozen] check refused the top's own database as its start; from the top's
final DEF it passes, 7 of 7.

Fifth pass (skew)
-----------------

The RTL is that of CL-3; only the top's clock, its global-route repair and
its routed ECO changed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - where it ended
     - cause found
   * - 14
     - each tile's field gate on a tap of its own, balanced 60 ps after the
       other targets (flow/top_clock.tcl)
     - setup +0.9 ps after the hold stage (3,877 hold buffers); the first
       global route read -491.7 ps, and its first repair round stopped with
       GRT-0229 (a gcell edge usage of 65,533) in the incremental route
     - the result unit's core reset copy reaches its clock gate enables
       over two 155 um wires across the bank (358 and 394 ps at the first
       route); the incremental route's usage count wrapped below zero, as
       GRT-0228 had in run 11
   * - 15
     - as 14; the top's global-route repair in full rounds: repair, legalize,
       route every net again (flow/global_route.tcl)
     - global route -491.7, -131.8, +7.1 ps over two rounds, no overflow; 0
       router violations; 13_eco -53.1 ps before and -24.9 ps after its
       repair; 14_fix -27.2 ps after the first round and -22.3 ps after the
       second, both on tile 1's field registers
     - tile 1's field registers came out 65.5 ps behind the other registers'
       mean at SS, as planned, yet the capture clock's early derate and the
       launch clock's late one, on taps whose paths share only the trunk's
       first buffers over 700 ps of insertion, take about 70 ps from a path
       between two taps; res_tdata's registers, on an early tap, missed by
       up to 24.9 ps from res_tready
   * - 16
     - as 15; 14_fix adds delay buffers on a routed leaf net whose
       registers miss setup at D, as many as the miss wants and as the
       registers' output slack (less 10 ps) and FF hold at D allow
       (flow/route_fix.tcl)
     - 14_fix: -18.9 ps after the first round (u_result.last_beat_tail,
       five leaves skewed), -2.2 ps after the second (five more leaves, then
       the repair reached +11.3 ps before its reroute), on the two descriptor
       gates' enables; the stage's threshold-voltage step then read +12.2
       ps with three cells moved from RVT to LVT (no cell moved, no wire
       changed); 0 router violations, hold +1.7 ps at FF in the flow
     - each round's reroute takes back 15 to 20 ps of what its repair
       gained, on other endpoints, so the last step changes no wire

The stage's first round on run 15's 13_eco database put one BUFx4 ahead of
each of five leaves (tile 1's field registers on three, res_tdata's on two)
and read -5.7 ps before its repair, against -24.9 ps. In the second round,
report_worst_slack read -1,421.5 ps right after its buffers, while
report_checks (one path a group, and every path below -100 ps) found -14.1
ps as the worst and no path below -100 ps; the repair that followed started
from -14.1 ps. The figure is not used by the stage, and its cause was not
found.

14_fix is now three steps (flow/flow.mk): the two rounds into 14_fix_second,
then flow/eco_timing.tcl (the ECO bank's threshold-voltage step, with a
margin of 10 ps here) into 14_fix. The rounds' signature is the former
14_fix's, unchanged, so the rounds' result of run 16 stands as
14_fix_second.

Sign-off of the fifth pass
--------------------------

signoff run signoff/hadar_dce.toml --record -j 14 on the routed top of run 16
(commit 6af36f5): SIGNOFF PASS, 29 checks. Setup is +12.2 ps at SS in func (+27.8 ps
in shift) and hold +1.7 ps at FF in both modes. levels passes with dce_tile
signed off again at this RTL (signoff run signoff/dce_tile.toml --record -j 4:
SIGNOFF PASS, 28 checks, figures unchanged in runs/signoff.csv).

.. list-table:: Own checks on the routed top of run 16
   :header-rows: 1

   * - check
     - result
   * - make flat-SS
     - pass: setup +12.2 ps, hold +19.1 ps; across partitions setup +42.2 ps
       and hold +31.6 ps
   * - make flat-FF
     - pass: setup +221.7 ps, hold +1.7 ps; across partitions setup +268.7
       ps, no hold path among the 2,000 worst endpoints
   * - make interface-SS
     - pass: slowest partition input edge 134.3 ps against the views' 150
       ps; at the 20 worst pins the views read 17.3 to 30.5 ps below flat
       timing (runs/interface_SS.txt)
   * - make interface-FF
     - pass: slowest partition input edge 106.8 ps; at the 20 worst hold
       pins the views read 3.2 to 5.8 ps below flat timing
       (runs/interface_FF.txt)
   * - make scan-ports, scan-ports-faults
     - pass: 21,057 scan flops of 7 masters, 13 chain inputs, 21,308 pins
       behind scan_en; both bad inputs fail
   * - make scan-top
     - pass: 13 chains, 21,057 scan flops, 2,149 shift cycles
   * - make clock-top
     - pass: clk_core registers from 411.0 to 853.8 ps of insertion (mean
       700.1 ps), clk_cfg from 133.3 to 279.3 ps
   * - make final-check-top
     - pass: M7 reservation 33.6%, no signal in it
   * - make four-state
     - pass
   * - make cells-top
     - 23,286 placed with ties: 13,611 synthesized logic, 4,206 hold
       buffers, 3,395 repair buffers and repeaters, 1,706 clock cells (283
       dummy loads), 366 port buffers

Not run
-------

The ECO engine's sign-off (signoff/hadar_dce_eco.toml), the hand-off of
either revision at this layout, the clean make signoff of both revisions and
signoff run --release were not run on the fifth pass.
