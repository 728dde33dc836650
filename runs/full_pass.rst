First full pass
===============

Every level was taken through the flow stages of make (flow/flow.mk) to
GDS where time allowed, and the partitions were judged by ``signoff run
--record`` at SS, TT and FF in both modes. RTL 2fa3ae3 throughout; the flow
of the commit that this file lands with. Detailed routing and the routed hold
stage ran at 8 threads for the bank and 4 to 6 for the tile.

Flow changes in this pass
-------------------------

- 13_eco (flow/route_eco.tcl): hold on the routed block, read at FF alone
  with sign-off's port drivers; repair and a new routing only where a block
  keeps less than 1 ps. doc/timing.rst gives the reading; it matched
  sign-off's -5.3 ps on the tile.
- The bank's loop registers get 130 ps of setup uncertainty in the flow
  (doc/timing.rst, "Loop margin in the flow"), and their hold uncertainty is
  set again with it.
- The bank's clock wires are cut at 40 um after the SRAMs' clock buffers are
  hung: a routed level-3 net had given a register 100.6 ps of clock slew at
  TT.
- The top's clock tree is its own (flow/top_clock.tcl; runs/top_clock_tree.rst).
- The top's scan chains follow the ring of channels, its M3 and M5 are derated
  by 15% in global routing and M7 by 10%, its reset bounds count from the
  mean clock arrival, and the bank stands on the 0.432 um grid of sites and
  M3/M5 tracks.

Four faults of the flow were found on the way and are fixed: extraction drops
the router's patches, so a database saved after it failed sign-off's routing
check (9,546 corner-spacing markers on the tile) and lost two M2 wires in
the GDS (LVS); the router has no incremental mode, so a routing that kept the
old wires broke; a pin's setup uncertainty replaced its hold uncertainty;
and the bank's pins were half an M5 pitch off the top's tracks (DRT-0073).

Partitions
----------

.. list-table::
   :header-rows: 1

   * - figure (sign-off's unless named)
     - dce_tile
     - dce_bank
   * - setup WNS, func, SS / TNS
     - +30.0 ps / 0
     - +38.3 ps / 0
   * - setup WNS, shift, SS
     - +3,360 ps
     - +3,388 ps
   * - hold, func and shift, FF
     - +3.9 ps
     - +4.7 ps
   * - routed hold stage (13_eco): before, cells, after (own read, FF)
     - -5.3 ps, 20 buffers, +3.9 ps
     - -0.4 ps, 28 buffers, +4.7 ps
   * - router violations, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - antenna
     - N/A (the kit has no rules)
     - N/A
   * - static IR drop (limit 2%)
     - 0.762%
     - 0.66%
   * - power at TT
     - 34.0 mW
     - 79.1 mW
   * - utilization (sign-off's)
     - 58.7%
     - 46.5%
   * - cells at synthesis / placed
     - 23,954 / 26,697
     - 22,799 / 25,580
   * - clock slew at TT (limit 60 ps), skew, port skew
     - 33.9 ps, 36.3 ps, 19.6 ps
     - 36.7 ps, 106.7 ps, 63.3 ps (over 50: pending)
   * - clock latency at SS
     - 229.3 ps
     - 287.9 ps
   * - mutants (all / control), lines and branches
     - 86.7% / 85%, 100% / 100%
     - 100% / 95%, 100% / 100%
   * - SLVT share (flow/final_check.py)
     - 0%
     - 0%
   * - outline (um)
     - 89.208 x 100.440
     - 150.984 x 212.760

Verdicts: SIGNOFF PASS dce_tile (27 passed), SIGNOFF OPEN dce_bank (26
passed, clocks open on port skew). Each level's first whole run failed only
on its pending row for hold, which had nothing left to cover; the rows were
removed and the runs repeated.

Arbitration loop
----------------

flow/loop_report.tcl on the bank's final database (after the routed hold
stage) with its extracted parasitics and sign-off's functional SDC, at SS:

.. code-block:: text

   loop generators: 884 registers, worst setup slack 120.5 ps from
     u_arbiter.g_pair[2].g_other[3].order[7]$_SDFFE_PN0P_/QN to
     g_generator[2].u_generator.following[12]$_DFFE_PP_/D, meets the 100 ps margin
   loop bank_address: 80 registers, worst setup slack 216.1 ps from
     g_generator[2].u_generator.current[18]$_DFFE_PP_/QN to
     g_bank[0].u_sram.addr[1]$_DFF_P_/D, meets the 100 ps margin

SRAM stages
-----------

flow/memory_report.tcl on the final databases, SS, estimates on the SRAMs'
typical views:

.. code-block:: text

   tile memory read: 192 pins, worst setup slack 378.4 ps
   tile memory write: 234 pins, worst setup slack 408.9 ps
   bank memory read: 1024 pins, worst setup slack 169.5 ps
   bank memory write: 1104 pins, worst setup slack 225.7 ps

Top
---

The top was run through make with the partitions' final views (RTL
2fa3ae3): floorplan with the bank on the 0.432 um grid, scan chains round the
ring of channels, the tree of flow/top_clock.tcl, hold repair and global
routing.

.. list-table::
   :header-rows: 1

   * - hadar_dce, flow figures (estimates, the partitions by their views)
     - value
   * - trunk buffers, targets (taps and partitions)
     - 16, 30
   * - delay buffers ahead of the taps
     - 308
   * - target mean arrivals after three rounds, SS
     - 544.0 to 568.4 ps
   * - setup WNS after the tree's repair, SS
     - +11.1 ps
   * - hold WNS before and after repair, SS and FF together
     - -124.4 ps, then -38.5 ps (TNS -209.6 ps) after 678 buffers, with
       setup at +0.8 ps
   * - global route overflow
     - 0 (usage 19.5%)

Hold repair stopped after one pass: the remaining endpoints are scan inputs
in the sequencer and the result collection, where a buffer would cost the
setup that is left. The routed hold stage reads FF alone and repairs them
after routing. In the make run, repair during the incremental global route then stopped on
an edge usage of 65535 (GRT-0228). With the tree builder's non-default rules
taken off the clock nets (flow/global_route.tcl, at the top only), a run of
that stage by hand finished with no overflow, but with setup at -67.0 ps
(TNS -1,683.7 ps) on the global-route estimate; the paths were not read
further before this landing.

A rehearsal by hand before the bank was snapped to the track grid stopped in
detailed routing with no access point for u_bank/clk_core (DRT-0073); a
second rehearsal on the snapped floorplan passed pin access and was stopped
in its first routing pass to free the cores for the make run.
