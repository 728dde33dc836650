Hadar-DCE floorplan
===================

The engine is a landscape rectangle with the bank partition in the middle and
a tile partition in each corner. The tiles face the bank across narrow west
and east channels, where the step buses cross, and the top's own units sit in
channels along the north and south edges. The outlines follow from the first
synthesis and the planned utilizations, and flow/plan.tcl holds every figure
that the floorplan scripts and the floorplan check share.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - level
     - width x height
     - area
     - cells (flops as scan flops)
     - macros
     - utilization
   * - dce_tile
     - 89.208 x 100.440 um
     - 8,960 um2
     - 3,568 um2
     - 1,264 um2
     - 53.9%
   * - dce_bank
     - 150.984 x 212.760 um
     - 32,123 um2
     - 3,002 um2
     - 11,236 um2
     - 44.3%
   * - hadar_dce
     - 351.864 x 234.360 um
     - 82,463 um2
     - 2,405 um2
     - partitions
     - 16.6% of the channels

The cell areas are those of the synthesized netlists of RTL 2fa3ae3, with
every flop counted as its scan flop, and the outlines are the ones that
flow/floorplan.tcl derives from them (2_floorplan.log of each level). Since
RTL freeze the areas are limits (die_area_um2 at most 9,000, 32,200 and
82,500 um2).

The tile's outline holds its cells and macros at 54% utilization with a
height-to-width aspect of 0.89. This gives 8,948 um2, a height of
sqrt(8,948 / 0.89) = 100.27 um and a width of 89.09 um, which snap up to
the grids below as 100.440 and 89.208 um. The bank's height is two tile
heights and the 11.88 um channel between them (212.760 um). The engine is
1.5:1, so its height of 212.760 um and two 10.8 um edge channels
(234.360 um) give a width of 351.54 um, which snaps to 351.864 um. The bank
takes the width that the core margins, the two tiles and the two 10.8 um
side channels leave, 150.984 um, which holds its cells and SRAMs at 44.3%.
The aspect of 0.89 was chosen so that this width stays near the bank's
planned 46%, and above the 4 SRAM widths, pin channels and edges that its
macro rows need. Heights step by 2.16 um from 1.08 um and widths by
0.432 um from 0.216 um, so that rows come in pairs and every pin on an M4 or
M5 track stays on a track when a tile is mirrored or turned. The core of
each level stands 0.54 um from the top and bottom edges and 0.432 um from the
sides, so that the vias of the outer rails stay inside the die.

Top
---

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - u_tile0
     - north-west
     - MY
   * - u_tile1
     - north-east
     - R0
   * - u_tile2
     - south-west
     - R180
   * - u_tile3
     - south-east
     - MX
   * - u_bank
     - middle, from the south channel to the north channel
     - R0

The north and south channels are 10.8 um wide, counted from the die's edge.
The west and east channels between the tiles and the bank are planned at
10.8 um; the bank's place is then snapped to 0.432 um, the common grid of the
sites and of the M3 and M5 tracks, so that its north and south pins lie on
the top's tracks, which makes the west channel 11.016 um and the east one
10.584 um. The channels between the two tiles of a side are 11.88 um. The north channel
holds the stream input registers and the weight loader. The south channel
holds the register port, the command crossing, the sequencer and result
collection. The stream ports (act_* and wgt_*) are on the north edge and all
other ports on the south edge, on M5.

In every orientation a tile's step pins lie on the side that faces the bank,
at the end nearest the engine's horizontal middle. The bank's step pins stand
at exactly those heights, so the four 128-bit buses cross the west and east
channels straight, on M4.

Tile
----

The weight buffer (fakeram_256x64) stands in the north-east corner and the two
partial-sum register files (fakeregfile_128x64) along the south edge in the
south-east, 6 um apart. All three are R0, with their pins facing west into the
logic. The step pins (144, from step_valid to step_data) run up the west edge
from 0.49 um, two M4 tracks apart. The other signal pins (142) run along the
north edge from 1.02 um, two M5 tracks apart.

Bank
----

The eight activation banks (fakeram_256x128) stand in two rows of four along
the north and south edges. Each row holds two pairs whose pin edges face a
20 um channel, with an 8 um margin at the west and east edges. The south row
is MY, R0, MY, R0 and the north row R180, MX, R180, MX, so that every macro's
address and control pins lie next to the middle band, which holds the
arbiter, the generators and the crossbar. The step pins of tiles 0 and 2 are
on the west edge and those of tiles 1 and 3 on the east edge, each at its
tile's pin heights. The fill pins are on the north edge and the rest on the
south edge, centred.

Keep-outs
---------

Rows stop 1.08 um short of every macro and partition. Along each macro's pin
edge a soft placement blockage keeps the strip beside the halo free of placed
logic, wide enough for five BUFx2 on every switching input at half density:
1.21 um for fakeram_256x128, 1.30 um for fakeram_256x64 and 1.78 um for
fakeregfile_128x64, whose tied mask inputs need none. The legalizer may still
put cells there, so the hold buffers that the macros' inputs need later have
room next to the pins. Rows that start at a macro's right edge are moved to the
next site of the core's grid, since the macros are no whole number of sites
wide. Taps stand every 25 um in every row.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - partitions
     - top
   * - M1, M2
     - rails along the rows
     - rails along the channels' rows
   * - M5
     - straps 0.12 um wide at 5.4 um; over each macro at 2.7 um, joined to its
       M4 supply bars
     - straps at 5.4 um in the channels
   * - M6
     - straps 0.288 um wide at 5.4 um, which are the supply pins
     - straps at 5.4 um in the channels
   * - M7
     - none
     - straps 0.544 um wide, VDD and VSS in each 6.144 um period, over
       everything, joined to the partitions' M6 pins

The V6 cuts between M6 and M7 are placed 78 nm apart, also where the M7
straps meet the partitions' pins, since the grid generator's own arrays break
the 45 nm cut spacing. The top's supply pins are its M7 straps.

M7 reservation
--------------

A third of the M7 tracks stay free across the whole engine for the chip's
network links: a routing obstruction 2.048 um wide (32 tracks) every 6.144 um
(96 tracks), from the engine's west edge, over the channels and the partitions
alike. Neither signals nor supply use them. The top's M7 straps stand in the
other two thirds, 0.7 um and 2.444 um past each obstruction. The partitions
route only up to M6.

Scan chains
-----------

Every flop is a scan flop (SDFH), swapped in after the floorplan and stitched
by location after global placement. In a partition, flops are ordered in
bands 5.4 um high, alternately east and west. The top's flops lie in the
channels round the bank, and a band there would cross the bank, which leaves
no horizontal track (nine scan nets overflowed there in a global route), so
they are ordered round the ring of channels: the south channel west to east,
the east channel and the channel between the east tiles (out along its lower
half and back along its upper), the north channel east to west, then the
west side likewise. The order is cut into chains of equal length.
A chain whose last flop would be a synchronizer's first stage takes that flop
one place in.

The top's chains stay as stitched by location: a hop between registers on
different clock leaves behind different taps of the trunk takes three or
four hold buffers against the derates on the unshared part of the tree.
Stitching them again by clock leaf with lockup latches after the tree
(flow/top_cts.tcl, flow/scan_restitch.tcl) is not part of the flow; it runs
at commit 9b435bc (runs/top_hold.rst).

Each unit's copy of the core reset stands at the centre of the registers and
gates that it reaches (flow/top_places.tcl).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - scan bits
   * - dce_tile
     - 2
     - clk_core
     - 0, 1 of the tile
   * - dce_bank
     - 2
     - clk_core
     - 0, 1 of the bank
   * - hadar_dce
     - 2 and 1
     - clk_core and clk_cfg
     - 10, 11 and 12; bits 0 to 9 pass to the partitions

Spare cells
-----------

The functional ECO changes the bank's arbiter, so spare cells are placed
round the centre of the arbiter's registers after global placement
(flow/spares.tcl, run by the stitch stage of dce_bank): 4 SDFHx1 flops and
8 each of NAND2x1, NOR2x1, AOI21x1 and INVx1, with every logic input on one
of 8 TIELOx1 cells. The gates and ties are held dont_touch, once their
supplies are joined. The flops are left free, because the tree builder
stops at a dont_touch sink: they are clocked from the arbiter's clock net, so
the tree puts them on the arbiter's leaves, and they join the bank's chains
like any other flop (1,707 a chain with them). A flop that the ECO needs
takes a spare's place on its leaf and in its chain.

Congestion
----------

A global route of each placed level, with a quarter of every layer's tracks
held back, uses 18.8% of the tile's routing resources, 18.9% of the bank's and
18.6% of the top's, with no overflow on any layer. The tile's load is on M2
and M3 (34% and 37%), and the bank's peak is M3 at 36%.

Checks
------

flow/check_floorplan.tcl (``make LEVEL-check``) holds a placed database to this
plan: outline and utilization, keep-outs and rows around macros, pin sides and
heights, macro and partition places and orientations, channel widths, the
chains (count, length, clock and ends), the routing layers against the locked
limits, and the M7 reservation. It fails on any miss and on any missing input.
