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

Next: the two paths that bind are cross-die paths into gated registers that
the placer spreads over two channels. Placing the activation request gate's
and tile 1's field registers together, and giving the 14_fix round a cap on
what it changes, are the next steps; the chains' order and the latches stay.

.. list-table:: The routed top, release 1.0 and the second run
   :header-rows: 1

   * - figure
     - release 1.0 (routed, final)
     - chains by clock leaf (routed hold stage, 13_eco)
   * - placed cells (placed_cells)
     - 23,286
     - 20,445
   * - hold buffers
     - 4,206
     - 1,712
   * - repair buffers and repeaters
     - 3,395 (1,308 kept by timing-driven global placement, 1,563 long-wire
       repeaters, 501 slew and load, 23 setup)
     - 2,509 (1,303, 1,132, 14, 60)
   * - clock cells (with dummy loads)
     - 1,706
     - 1,696
   * - scan lockup latches
     - 0
     - 549
   * - port and scan port buffers
     - 366
     - 366
   * - placed logic area, of which hold buffers
     - 3,566.7 um2, 306.6 um2
     - 3,356.9 um2, 124.8 um2
   * - rows used (the channels, 11,913.4 um2 of rows)
     - 30.9%
     - 29.1%
   * - clk_core insertion at the registers (make clock-top)
     - 411.0 to 853.8 ps, mean 700.1 ps
     - not measured
   * - setup WNS at SS, flow's reading
     - +12.2 ps (14_fix), sign-off +12.2 ps
     - -73.8 ps (13_eco)
   * - hold WNS at FF, flow's reading
     - sign-off +1.7 ps
     - +2.6 ps (13_eco)

Not run on the second run's layout: sign-off, flat-SS and flat-FF, the scan
shift simulation of the routed engine, the clock report and the power at
TT. The partitions were not rebuilt from their flows' changes, since they
have none: their databases and views are those built from release 1.0's
flow in this session.
