First placement of every level
==============================

This run takes dce_tile, dce_bank and hadar_dce from the RTL of commit
2fa3ae3 through synthesis, floorplan, power grid, scan swap, global
placement, scan stitching, repair and detailed placement with the flow of
commit 5f266a7 (``make top-place``, 4 threads). The top places the
partitions from their placed views.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - die (um)
     - utilization
     - WNS at SS (ps)
     - TNS
     - GR usage, overflow
     - floorplan check
   * - dce_tile
     - 23,957
     - 89.208 x 100.440
     - 53.9%
     - +18.8
     - 0
     - 18.7%, 0
     - 312 checks, 0 misses
   * - dce_bank
     - 22,807
     - 150.984 x 212.760
     - 44.3%
     - +18.3
     - 0
     - 17.4%, 0
     - 803 checks, 0 misses
   * - hadar_dce
     - 14,122 (own cells)
     - 351.864 x 234.360
     - 16.5% of the channels
     - +27.8
     - 0
     - 17.7%, 0
     - 1,693 checks, 0 misses

The engine is 1.5014:1, the closest to 1.5:1 that the 0.432 um width grid
allows. The worst paths are the tile's requantizer product
(u_requant.channel[0].reduced_q to product), the bank's reset into the fill
writer's plane offsets, and the top's command payload (port_slot to
command_voxels). The scan chains hold 1,666 and 1,705 flops in each tile's
two chains and 1,928, 1,929 and 338 in the top's three.

Earlier placements
------------------

Before commit 2fa3ae3 the top missed by 205 to 234 ps in three of four
placements. The worst path ran from u_sequencer.g_slot[0].slot_wgt_half to
u_weight_loader.remaining, crossing between the south and north channels
three times in one cycle, with about 500 ps of wire. The fix registers every
signal that crosses between the two channels at both ends, with no logic
between, and the top then met the period with +27.8 ps. The first outline was
344.952 x 238.680 um, 1.445:1. The tile's aspect was changed to 0.89 and the
bank now takes the width that the tiles leave at 1.5:1, which also brought
the bank's utilization from 46% to 44.3%.

Not run
-------

Clock tree, routing, hold, DRC, LVS, IR drop and the sign-off's timing on
extracted parasitics belong to the next stage of the flow.
