Top hold buffers
================

Release 1.0's routed top holds 4,206 hold buffers among its 23,286 placed
cells, about one for each of its 4,315 scan flops. The top of release 1.0 was
built again from commit bf71172 on an empty build folder, to the same layout
(23,286 placed cells, 4,206 hold buffers, 3,395 repair buffers and repeaters,
make cells-top), and ``make hold-classes-top`` (flow/hold_classes.tcl) sorted
its hold buffers by the worst hold path through each, at FF on the routed
top's extracted wires. The same script sorted the 1,626 register inputs that
the tree stage (9_cts) left under the hold stage's 10 ps, at FF on placement
parasitics, which is what the hold stage faced.

Release 1.0 by class
--------------------

.. list-table::
   :header-rows: 1

   * - path that the buffer fixes
     - hold buffers, routed top
     - endpoints under 10 ps, tree stage
   * - scan hop between top registers behind different taps
     - 2,057
     - 842
   * - scan hop between clock leaves behind one tap
     - 507
     - 246
   * - scan hop on one clock leaf
     - 0
     - 0
   * - stream input (act_*, wgt_*, res_tready)
     - 1,146
     - 197
   * - register port input (cfg_*)
     - 107
     - 39
   * - top register to top register
     - 370
     - 283
   * - partition pin to top register
     - 11
     - 11
   * - top register to partition pin
     - 0
     - 0
   * - scan enable, scan inputs to the top's and a partition's chains
     - 8
     - 8
   * - crossing or reset
     - 0
     - 0
   * - all
     - 4,206
     - 1,626

The worst paths of each kind at the tree stage (FF, placement parasitics,
times in ps; the launch time of an input is its minimum input delay from the
registers' mean arrival):

.. list-table::
   :header-rows: 1

   * - kind
     - startpoint
     - endpoint
     - launch clock
     - capture clock
     - skew
     - hold required
     - slack
   * - scan hop, other tap
     - core_rst_top_n
     - u_core_reset_sync.meta
     - 325.0
     - 428.4
     - 103.4
     - 436.0
     - -60.0
   * - scan hop, other tap
     - res_tdata[15]
     - u_result.skid_data[3]
     - 382.8
     - 469.0
     - 86.2
     - 480.3
     - -60.0
   * - scan hop, same tap
     - command_qmul[18]
     - u_sequencer.g_slot[0].slot_qmul[22]
     - 356.7
     - 449.1
     - 92.4
     - 428.7
     - -35.0
   * - stream input
     - act_tdata[121]
     - u_act_input.beat_data[121]
     - 378.2
     - 440.7
     - 62.5
     - 450.3
     - -58.6
   * - register port input
     - cfg_wdata[17]
     - u_regport.wdata[17]
     - 82.6
     - 118.7
     - 36.1
     - 135.2
     - -33.2
   * - top register to top register
     - u_result.g_fifo[0].head[5]
     - u_result.skid_data[5]
     - 380.8
     - 470.2
     - 89.4
     - 479.1
     - -49.6
   * - partition pin to top register
     - u_tile3
     - u_result.in_data[3][8]
     - view arc
     - 430.2
     -
     - 434.6
     - +4.5

Scan hops are 2,564 of the 4,206 buffers. The chains were stitched by place
after global placement, before the tree, so a chain runs along a channel
through registers of whichever leaf stands there. Hops between leaves behind
different taps cross the trunk's delay buffers (up to 21 BUFx4 ahead of a tap,
balanced at SS), and the 5% derates on the unshared part of the tree and the
leaves' spread leave such a hop 35 to 60 ps short at FF, three to six
BUFx2 at 11 ps each. The fix is in the chains, not in the buffers (below).

The stream inputs' 1,146 buffers (747 on act_tdata, 378 on wgt_tdata) follow
from their zero minimum input delay, counted from the registers' mean
arrival, while the input registers' clocks arrive about 62 ps after that mean
at FF with the late derate. The chip has
given no minimum delay, so these buffers stay. Of the top's 370
register-to-register buffers, 170 are in the sequencer, on the command fields
into the slots' gated registers and on the slots into each tile's field
registers, which are clocked 60 ps late on purpose, and 144 in the result
unit, whose skid gate's registers take clock repeaters from the tree's 40 um
wire limit that its FIFO head registers do not (89 ps of skew above). Paths from a partition's pins into the top took 11 buffers and
none took one from the top into a partition, so the partitions' clock pins
keep their planned arrival: there is no skew there for the tree to remove.

Chains by clock leaf
--------------------

flow/scan_restitch.tcl stitches the top's chains again once the tree is built,
in a session of its own (flow/top_cts.tcl). A domain's flops are grouped by
the net at their clock pins, a group whose members lie more than 50 um apart
along the ring is split, the groups follow the ring in the order of their
median member, each taken forward or backward whichever starts nearer, and
the order is cut into chains of equal length. A hop between leaves goes
through a DLLx1 lockup latch clocked by the launching flop's leaf, so the next
flop takes the bit half a period after it was launched. The scan ring's hops
grow from 11,420 um to 15,981 um in all, none over 100 um, and 549 latches
stand on the 3,977 clk_core and 338 clk_cfg flops' chains.

First run. The chain session first ran repair_design over the whole block
(-max_wire_length 100, as at 7_repair), which added 226 repeaters, one of
them on the result unit's reset copy (core_rst_res_n). The later repairs
then buffered that net into a path that crosses the die four times to reach
u_result.g_fifo[1].u_head_gate, and the routed top ended 14_fix at -80.8 ps
at SS (14_fix_vt.log), with 1,727 hold buffers. The chain session now repairs
only the nets at the scan inputs, at the latches and at the scan_out buffers
(7 repeaters on 4 nets), and the rest of the block goes on as in release 1.0.

Second run. With the chain session repairing only its own nets, the hold
stage (10_hold) reported 1,112 insertions and left 1,626 hold buffers where
release 1.0's left 3,877, and the routed hold stage (13_eco) added 86 more
(release 1.0: 276). Setup did not hold up: the first global route read
-1,475.8 ps, its three repair rounds ended at -79.1 ps (release 1.0: +7.1 ps
after two), detailed routing read -67.8 ps at SS and the routed hold stage
-73.8 ps (release 1.0: -24.9 ps), on the sequencer's state into the
activation request gate's registers (act_extent[11], whose 28 registers
spread along two channels, and whose launch and capture clocks part after
the trunk's fifth buffer) and on tile 1's field registers. These are the
paths that took release 1.0's five passes to close; with 2,700 fewer hold
buffers in the channels, every later stage placed and routed the top
otherwise, and its repairs did not recover them. The top's last ECO
(14_fix) then changed 1,257 cells and 1,824 nets in its first round, and its
incremental global route stopped with congestion (GRT-0116, 17 overflows in
the route_fix log), so the run ends at the routed hold stage.

The second run's two binding paths and its congestion were read before the
third run (the paths at the routed hold stage and after the routed ECO's
rounds, the placement of every cell on them, and the global-route overflow
report):

- the result unit's reset copy (core_rst_res_n) reached the head gate of
  u_result.g_fifo[1] through 17 buffers and 690 ps of wire. The copy stands
  in the south channel, at the centre of its 231 loads; its shared inverter,
  which global placement had put in the west channel, and the placement
  buffers around it stayed there, so the path ran from the south channel to
  the east one, back through the south to the west, and round again to the
  east. Each routed ECO round removed a buffer on it and routed the merged
  net again, and the reroute read up to 18 ps worse than the repair's
  estimate (-12.4 ps after the second round, -9.0 ps in a third round kept
  from removing buffers);
- tile 1's field registers, which release 1.0's routed ECO closed by delaying
  their clock leaves, kept -59.7 ps after the first round: each of their four
  leaves now also clocks a lockup latch, and the ECO's skew step took only
  leaves that reach scan flops alone;
- the first round's incremental global route overflowed by one track on 17
  gcell edges, all in the south channel among the held wires.

Third run
---------

Three changes, each at one of these causes (commit 1712dd5):

- flow/top_places.tcl: each unit's reset copy takes the inverters and buffers
  between it and its loads beside it, so each of them drives its own loads
  from the copy; a centre that falls inside a partition moves just past its
  nearest edge (the result unit's copy to the bank's south edge, the
  activation unit's to its north edge, the weight loader's to its east edge);
- flow/route_fix.tcl: the useful-skew step counts a lockup latch on a leaf as
  one of its registers (the latch and the flop that launches into it move
  together), global routing goes on through one-track overflow, and the
  stage fails unless the detailed router ends with no violation
  (flow/route_violations.tcl, make route-violations-faults);
- flow/flow.mk: the threshold-voltage step after the routed ECO aims at
  20 ps instead of 10, for release 1.0's +12.2 ps at sign-off.

Global routing then read -60.2 ps at its first route (second run -1,475.8
ps, release 1.0 -491.7 ps), -7.8 ps after its first repair round and +0.6
ps after the second. The hold stage placed 1,624 hold buffers, the routed
hold stage 86 and the routed ECO 6: 1,716 in all. Detailed routing read
-42.0 ps at SS, the routed hold stage -53.7 ps, on tile 1's field registers.
The routed ECO's first round took useful skew on those four leaves (one
BUFx4 each, bounded by the 30 ps of hold at their D inputs) and on one leaf
of the result FIFO 3's head, repaired 629 slew limits of the 150 ps bound
with 926 buffers, changed 1,292 cells and routed 1,860 nets again with no
violation left: -15.3 ps at SS, +1.7 ps at FF. Its second round (50 cells,
114 nets) ended with one M2 spacing violation between a rerouted net into
tile 3 (net7222, to wgt_wr_data[36]) and the tile's edge, which the router
left through 64 iterations; with that net's wires removed and routed
again in the same session, the router left two such violations on it (a
retry that was then taken out of the flow). The threshold-
voltage step on the first round's routed database swapped 43 cells to LVT
and read +20.8 ps at SS, so the flow now runs one round (flow/flow.mk), as
the detour that made release 1.0 run two is gone with the reset copies'
gates beside them. The run's commands are those of the flow at 8 threads,
from the second run's global placement (identical up to that stage), in a
scratch folder; its stages were then taken into the build folder with the
signatures that make writes.

.. list-table:: The routed top: release 1.0, the second run and the third
   :header-rows: 1

   * - figure
     - release 1.0 (routed, final)
     - second run (routed hold stage, 13_eco)
     - third run (routed, final)
   * - placed cells (placed_cells)
     - 23,286
     - 20,445
     - 21,335
   * - hold buffers
     - 4,206
     - 1,712
     - 1,716
   * - repair buffers and repeaters
     - 3,395 (1,308 kept by timing-driven global placement, 1,563 long-wire
       repeaters, 501 slew and load, 23 setup)
     - 2,509 (1,303, 1,132, 14, 60)
     - 3,390 (1,309, 1,567, 498, 16)
   * - clock cells (with dummy loads)
     - 1,706
     - 1,696
     - 1,701
   * - scan lockup latches
     - 0
     - 549
     - 549
   * - port and scan port buffers
     - 366
     - 366
     - 366
   * - placed logic area, of which hold buffers
     - 3,566.7 um2, 306.6 um2
     - 3,356.9 um2, 124.8 um2
     - 3,506.8 um2, 125.1 um2
   * - rows used (the channels, 11,913.4 um2 of rows)
     - 30.9%
     - 29.1%
     - 30.4%
   * - clk_core insertion at the registers (make clock-top)
     - 411.0 to 853.8 ps, mean 700.1 ps
     - not measured
     - 412.7 to 846.6 ps, mean 703.7 ps at the flops; 658.2 to 893.9 ps at the 501 latches
   * - setup WNS at SS, flow's reading
     - +12.2 ps (14_fix)
     - -73.8 ps (13_eco)
     - +20.8 ps (14_fix)
   * - setup WNS at SS, sign-off
     - +12.2 ps
     - not run
     - +18.8 ps (shift +21.1 ps)
   * - hold WNS at FF, sign-off
     - +1.7 ps
     - not run
     - +1.7 ps

The repair buffers did not fall. Of the third run's 3,390, 1,309 are those
that timing-driven global placement keeps, as in release 1.0, and about
half of the long-wire and slew repeaters come from the routed ECO's repair
of the 150 ps input edge that the partitions' views are written for, which
the flow can only bound on every net of the top after routing (629
violations, 926 buffers in the third run's round; 622 and 898 in release
1.0's first round). The chains' order and the reset copies' gates do not
touch either cause.

The third run's hold buffers by class (make hold-classes-top on its routed
top), against release 1.0's:

.. list-table::
   :header-rows: 1

   * - path that the buffer fixes
     - release 1.0
     - third run
   * - scan hop between top registers, other tap or other leaf
     - 2,564
     - 0
   * - stream input (act_*, wgt_*, res_tready)
     - 1,146
     - 1,086
   * - register port input (cfg_*)
     - 107
     - 109
   * - top register to top register
     - 370 (sequencer 170, result unit 144, top-level registers 22, activation input 26, others 8)
     - 504 (sequencer 223, result unit 151, top-level registers 70, activation input 47, others 13)
   * - partition pin to top register
     - 11
     - 11
   * - scan enable and scan inputs
     - 8
     - 6
   * - all
     - 4,206
     - 1,716

No hold buffer stands on a scan hop: the latches take the hops between
leaves. The register-to-register buffers rose by 134 with the new placement
and tree; they and the stream inputs' are the next to read.

The third run's engine, drawn from its GDS with the partitions' layouts in
place (``make picture-engine PICTURE_ENGINE_PNG=runs/hadar_dce_engine_1_1.png``,
flow/picture_engine.py): the top's wiring in amber in the channels.

.. image:: hadar_dce_engine_1_1.png

Sign-off of the third run
-------------------------

``make signoff-hadar_dce signoff-hadar_dce_eco`` (``signoff run
--release``, 7 cores each, side by side) on the third run's top, then make
flat-SS, flat-FF, interface-SS, interface-FF, scan-top, scan-ports,
clock-top, final-check-top and cells-top one by one, all in the same build
folder:

- hadar_dce: SIGNOFF FAIL, 25 checks passed; failed crossings, clocks,
  slack, levels and record. slack fails only on its pending row, which must
  go: setup at SS +18.8 ps (func) and +21.1 ps (shift), hold at FF +1.7 ps
  (act_extent[12] to fill_extent[12]), TNS 0. crossings: the lockup latches
  after u_regport.u_status_sync.meta[3] and [4] and u_regport.u_done_sync.meta[7]
  are second loads of those first stages. clocks: 63.1 ps of slew at TT
  (limit 60) at 7 of 4,864 clock pins, all on the clk_cfg leaf net5440,
  which a CTS repeater (wire5440, BUFx6f) drives from 30 um away and which
  also clocks scan_lockup_528 (70.8 ps at SS in the flow's own reading).
  levels: the partitions had no sign-off run in that build folder. record:
  timed endpoints 21,365 against 20,267 (the latches), power 5.5 mW against
  220.6 mW, the top's cells alone without the partitions' runs. drc (173 of
  864 windows) and lvs pass on the GDS of the new merge. dce_tile, dce_bank
  and dce_bank_eco were then signed off in the same folder (SIGNOFF PASS,
  the figures of release 1.0: their layouts are release 1.0's), and
  ``signoff run signoff/hadar_dce.toml --only power,levels`` beside them
  passed levels and read 220.57 mW at TT (release 1.0: 220.571 mW), of which
  the top's own cells are 5.53 mW in both;
- hadar_dce_eco: the same failures; its frozen check passes against the new
  top;
- make flat-SS passes (setup +21.1 ps, across partitions +35.6 ps, hold
  +16.1 ps), flat-FF passes (hold +1.7 ps, setup +207.2 ps, no hold path
  across partitions among the 2,000 worst), and so do interface-SS,
  interface-FF, scan-top (every chain of the routed engine shifts through
  the latches), scan-ports, clock-top and final-check-top; on the ECO engine
  eco-flat-SS (setup +15.0 ps, the ECO bank's own path), eco-flat-FF (hold
  +1.7 ps), eco-interface-SS, eco-interface-FF, eco-scan-top, eco-clock and
  eco-final-check pass. Not run on this top: ir-share, eco-ir-share,
  four-state, eco-four-state, model and the other checks of the release run
  that read no top layout.

What follows, in the flow at the head of the branch (not yet run to the
end): no latch after a synchronizer's first stage (the chain session then
leaves 546 latches, and every first stage feeds its second stage and one
flop's scan input, as in release 1.0); the threshold-voltage step aims at
30 ps, for the shift mode's +27.8 ps; and the routed ECO sizes up the
driving buffer of a clock net whose pins read over 60 ps at SS, a step at a
time (about 54 ps at TT on these wire-bound leaves). Run alone on the third
run's routed top (its final database and extracted wires), that step takes
net5440's driver from BUFx6f to BUFx16f (70.8 to 58.0 ps at SS) and
net5442's to BUFx8 (60.6 to 57.7 ps); it has not yet run inside a routed
round.

A fourth run of the flow of 20fe498 with the routed ECO's clock step
(in a scratch folder, from the third run's detailed placement, which that
flow leaves as it was) was stopped after its detailed routing, for lack of
time: the chain session left 546 latches, the hold stage 1,627
hold buffers, global routing read -35.6 ps at its first route and -1.1 ps
after three repair rounds (third run: +0.6 ps after two), and detailed
routing -66.3 ps at SS (third run: -42.0 ps) with no violation, hold +0.5 ps
at FF. Whether the routed ECO and the threshold-voltage step close it is not
known.

