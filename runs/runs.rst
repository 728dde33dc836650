Runs
====

Each row is one run of the flow, named by the commit of its RTL and the
commit of its flow. Timing is OpenSTA at SS with the functional SDC, 30 ps
of setup uncertainty and 5% derates. Placed rows use parasitics estimated
from placement and ideal clocks; routed rows are sign-off's, with extracted
parasitics and propagated clocks, hold at FF. The sign-off figures of each
recorded run are also in signoff.csv.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - GR overflow
     - DRC
     - die (um)
     - record
   * - plain loop (RTL ded7961, flow 5f266a7)
     - dce_bank
     - detailed placement
     - +25.5
     - 0
     - not run
     - not run
     - not run
     - 150.984 x 212.760
     - plain_loop.rst
   * - first placement (RTL 2fa3ae3, flow 5f266a7)
     - dce_tile
     - detailed placement
     - +18.8
     - 0
     - not run
     - 0
     - not run
     - 89.208 x 100.440
     - first_placement.rst
   * - first placement (RTL 2fa3ae3, flow 5f266a7)
     - dce_bank
     - detailed placement
     - +18.3
     - 0
     - not run
     - 0
     - not run
     - 150.984 x 212.760
     - first_placement.rst, restructured_loop.rst
   * - first placement (RTL 2fa3ae3, flow 5f266a7)
     - hadar_dce
     - detailed placement
     - +27.8
     - 0
     - not run
     - 0
     - not run
     - 351.864 x 234.360
     - first_placement.rst
   * - first routed, bank (RTL 2fa3ae3, flow 9f44bc7)
     - dce_bank
     - GDS, sign-off
     - +17.6
     - 0
     - -5.4 ps (8 endpoints)
     - 0
     - 0 (router and deck)
     - 150.984 x 212.760
     - first_routed.rst
   * - first routed, tile (RTL 2fa3ae3, flow 9f44bc7)
     - dce_tile
     - GDS, sign-off
     - +29.0
     - 0
     - -1.7 ps (2 endpoints)
     - 0
     - 0 (router and deck)
     - 89.208 x 100.440
     - first_routed.rst
   * - SRAM clock buffers, tile (RTL 2fa3ae3, flow ce56a0f)
     - dce_tile
     - GDS, sign-off
     - +28.9
     - 0
     - -5.3 ps (2 endpoints)
     - 0
     - 0 (router and deck)
     - 89.208 x 100.440
     - first_routed.rst
   * - first top tree (RTL 2fa3ae3, flow ce56a0f)
     - hadar_dce
     - hold repair (global routing stopped with overflow)
     - -326.9 (placement estimate)
     - not read
     - -106.3 ps
     - not cleared after 86 min
     - not run
     - 351.864 x 234.360
     - top_clock_tree.rst
   * - full pass, tile (RTL 2fa3ae3, flow 54528f2)
     - dce_tile
     - GDS, sign-off
     - +30.0
     - 0
     - +3.9 ps
     - 0
     - 0 (router and deck)
     - 89.208 x 100.440
     - full_pass.rst
   * - full pass, bank (RTL 2fa3ae3, flow 54528f2)
     - dce_bank
     - GDS, sign-off
     - +38.3
     - 0
     - +4.7 ps
     - 0
     - 0 (router and deck)
     - 150.984 x 212.760
     - full_pass.rst
   * - full pass, top (RTL 2fa3ae3, flow 54528f2)
     - hadar_dce
     - global routing
     - +0.8 (flow estimate before routing)
     - not read
     - -38.5 ps (flow estimate)
     - 0
     - not run
     - 351.864 x 234.360
     - full_pass.rst, top_clock_tree.rst
   * - second pass, bank (RTL 2fa3ae3, flow 4c4492b)
     - dce_bank
     - GDS, SIGNOFF PASS
     - +22.8
     - 0
     - +4.8 ps
     - 0
     - 0 (router and deck)
     - 150.984 x 212.760
     - second_pass.rst
   * - second pass, top (RTL 2fa3ae3, flow of the landing commit)
     - hadar_dce
     - GDS, sign-off unfinished
     - -94.6
     - 4 endpoints, -257.2
     - -0.4 ps
     - 0
     - 0 (router); deck not finished
     - 351.864 x 234.360
     - second_pass.rst
   * - third pass, top (RTL 2fa3ae3, flow ccf3041)
     - hadar_dce
     - GDS after 14_fix, SIGNOFF PASS
     - +2.4
     - 0
     - +4.6 ps
     - 0
     - 0 (router); deck passes
     - 351.864 x 234.360
     - third_pass.rst
   * - clean checkout, make signoff (commit 3731261)
     - dce_tile
     - GDS, SIGNOFF PASS
     - +30.0
     - 0
     - +3.9 ps
     - 0
     - 0 (router); deck passes
     - 89.208 x 100.440
     - clean_signoff.rst
   * - clean checkout, make signoff (commit 3731261)
     - dce_bank
     - GDS, SIGNOFF PASS
     - +22.8
     - 0
     - +4.8 ps
     - 0
     - 0 (router); deck passes
     - 150.984 x 212.760
     - clean_signoff.rst
   * - clean checkout, make signoff (commit 3731261)
     - hadar_dce
     - GDS after 14_fix, SIGNOFF PASS
     - +2.4
     - 0
     - +4.6 ps
     - 0
     - 0 (router); deck passes
     - 351.864 x 234.360
     - clean_signoff.rst
   * - outline goals (RTL 2fa3ae3, limits with die_area_um2)
     - dce_tile
     - GDS, SIGNOFF PASS (28 checks)
     - +30.0
     - 0
     - +3.9 ps
     - 0
     - 0 (router); deck passes
     - 89.208 x 100.440
     - closure.rst
   * - outline goals (RTL 2fa3ae3, limits with die_area_um2)
     - dce_bank
     - GDS, SIGNOFF PASS (28 checks)
     - +22.8
     - 0
     - +4.8 ps
     - 0
     - 0 (router); deck passes
     - 150.984 x 212.760
     - closure.rst
   * - closure run 6 (reset copies, views at 100 ps with a pin limit)
     - hadar_dce
     - global route, GRT-0116
     - not reached
     - not reached
     - -74.4 ps placed, after 6,658 hold buffers
     - 138
     - not run
     - 351.864 x 234.360
     - closure.rst
   * - closure run 8 (synchronizer stages placed, 150 ps)
     - hadar_dce
     - global route, GRT-0116 (stale global placement)
     - not reached
     - not reached
     - placed, not recorded
     - 133
     - not run
     - 351.864 x 234.360
     - closure.rst
   * - closure run 10 (every top stage on the views)
     - hadar_dce
     - global route, stopped
     - -766.7 (global route estimate)
     - not recorded
     - +9.45 ps placed
     - 0
     - not run
     - 351.864 x 234.360
     - closure.rst
   * - closure run 11 (clock gates at their registers)
     - hadar_dce
     - global route repair, GRT-0228
     - -345.9 (global route estimate)
     - -7,139 (end TNS)
     - +3.4 ps placed
     - not recorded
     - not run
     - 351.864 x 234.360
     - closure.rst
   * - closure run 12, fourth pass (RTL CL-3, field registers beside the tiles)
     - hadar_dce
     - GDS; SIGNOFF FAIL (slack, crossings, levels)
     - -21.1 (sign-off, 13 endpoints)
     - -122
     - +4.7 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 351.864 x 234.360
     - closure.rst
   * - closure run 13 (field registers at the slot registers)
     - hadar_dce
     - global route, GRT-0116
     - not reached
     - not reached
     - +9.95 ps placed
     - 21,321
     - not run
     - 351.864 x 234.360
     - closure.rst
   * - closure run 14 (the tiles' field gates 60 ps late)
     - hadar_dce
     - global route repair, GRT-0229
     - -491.7 (first global route)
     - -30,547 (first global route)
     - +0.9 ps setup after the hold stage (placed)
     - 0
     - not run
     - 351.864 x 234.360
     - closure.rst
   * - closure run 15 (as 14, the top's global route repaired in full rounds)
     - hadar_dce
     - GDS (not signed off)
     - -22.3 (flow, after 14_fix)
     - -106.5 (flow)
     - +4.9 ps (flow, FF)
     - 0
     - 0 router violations
     - 351.864 x 234.360
     - closure.rst
   * - closure run 16, fifth pass (useful skew on routed leaves, then RVT to LVT)
     - hadar_dce
     - GDS; SIGNOFF PASS, 29 checks
     - +12.2 (sign-off)
     - 0
     - +1.7 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass (sign-off)
     - 351.864 x 234.360
     - closure.rst
   * - release run (commit c232c75, clean checkout)
     - dce_tile
     - GDS; SIGNOFF PASS (--release), 29 checks
     - +30.0 (sign-off)
     - 0
     - +3.9 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 89.208 x 100.440
     - release.rst
   * - release run (commit c232c75, clean checkout)
     - dce_bank
     - GDS; SIGNOFF PASS (--release), 29 checks
     - +22.8 (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 150.984 x 212.760
     - release.rst
   * - release run (commit c232c75, clean checkout)
     - dce_bank_eco
     - GDS; SIGNOFF PASS (--release), 30 checks
     - +15.0 (sign-off)
     - 0
     - +4.2 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 150.984 x 212.760
     - release.rst
   * - release run (commit c232c75, clean checkout)
     - hadar_dce
     - GDS; SIGNOFF PASS (--release), 30 checks
     - +12.2 (sign-off)
     - 0
     - +1.7 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 351.864 x 234.360
     - release.rst
   * - release run (commit c232c75, clean checkout)
     - hadar_dce_eco
     - GDS; SIGNOFF FAIL (--release): 30 checks pass, record fails; after recording, SIGNOFF PASS (--release), 31 checks
     - +12.2 (sign-off)
     - 0
     - +1.7 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 351.864 x 234.360
     - release.rst
   * - release 1.0 (commit af29e3e, clean checkout)
     - dce_tile
     - GDS; SIGNOFF PASS (--release), 29 checks
     - +30.0 (sign-off)
     - 0
     - +3.9 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 89.208 x 100.440
     - release.rst
   * - release 1.0 (commit af29e3e, clean checkout)
     - dce_bank
     - GDS; SIGNOFF PASS (--release), 29 checks
     - +22.8 (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 150.984 x 212.760
     - release.rst
   * - release 1.0 (commit af29e3e, clean checkout)
     - dce_bank_eco
     - GDS; SIGNOFF PASS (--release), 30 checks
     - +15.0 (sign-off)
     - 0
     - +4.2 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 150.984 x 212.760
     - release.rst
   * - release 1.0 (commit af29e3e, clean checkout)
     - hadar_dce
     - GDS; SIGNOFF PASS (--release), 30 checks
     - +12.2 (sign-off)
     - 0
     - +1.7 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 351.864 x 234.360
     - release.rst
   * - release 1.0 (commit af29e3e, clean checkout)
     - hadar_dce_eco
     - GDS; SIGNOFF PASS (--release), 31 checks
     - +12.2 (sign-off)
     - 0
     - +1.7 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 351.864 x 234.360
     - release.rst
   * - ECO form with request masks (scripts of af29e3e, scratch RTL)
     - dce_bank_eco
     - patch placed, not routed: 362 cells added, over the 250 allowed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 150.984 x 212.760
     - eco_gates.rst
   * - ECO form with request masks, entered at the requests (scratch RTL and patch script)
     - dce_bank_eco
     - patch placed, not routed: 288 cells added, over the 250 allowed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 150.984 x 212.760
     - eco_gates.rst
   * - release 1.0 top built again (commit bf71172, empty build folder)
     - hadar_dce
     - GDS; the same layout as release 1.0 (23,286 placed cells, 4,206 hold buffers); sign-off not run
     - +12.2 (flow, 14_fix)
     - 0
     - not run
     - 0
     - not run
     - 351.864 x 234.360
     - top_hold.rst
   * - chains by clock leaf, first run (flow of eca0b04 with the chain session repairing every long wire)
     - hadar_dce
     - GDS; 1,727 hold buffers; sign-off not run
     - -80.8 (flow, 14_fix)
     - -1,013.6 (flow)
     - +5.7 ps (flow, 14_fix)
     - 0
     - not run
     - 351.864 x 234.360
     - top_hold.rst
   * - chains by clock leaf, second run (flow of eca0b04)
     - hadar_dce
     - routed hold stage (13_eco), 1,712 hold buffers; 14_fix stopped with GRT-0116 (17 overflows) after its first round changed 1,257 cells; sign-off not run
     - -73.8 (flow, 13_eco)
     - -228.2 (flow)
     - +2.6 ps (flow, 13_eco)
     - 0
     - not run
     - 351.864 x 234.360
     - top_hold.rst
   * - reset copies' gates beside them, third run (flow of 106ba4a, one routed ECO round)
     - hadar_dce
     - GDS; 1,716 hold buffers, 21,335 placed cells; sign-off FAIL (crossings, clocks, levels, record; slack passes)
     - +18.8 (sign-off; shift +21.1)
     - 0
     - +1.7 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 351.864 x 234.360
     - top_hold.rst
   * - no latch after a synchronizer's first stage, clock slew step, fourth run (flow of 20fe498 with 065a904's routed ECO, from the third run's placement)
     - hadar_dce
     - detailed routing (12_route), 1,627 hold buffers at the hold stage; stopped there
     - -66.3 (flow, 12_route)
     - not read
     - +0.5 ps (flow, 12_route)
     - 0
     - 0 router violations
     - 351.864 x 234.360
     - top_hold.rst
   * - release 1.0.1's top: the sequencer's START refusal, release 1.0's flow with the routed ECO's clock-slew step (flow of 9b24c1e)
     - hadar_dce
     - GDS; 3,906 hold buffers, 22,696 placed cells; sign-off PASS (6447224)
     - +29.3 (sign-off; shift +35.8)
     - 0
     - +2.8 ps (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 351.864 x 234.360
     - release.rst
   * - clean checkout, make -j 3 signoff (commit 3232bce, release 1.0.1's design and flows)
     - dce_tile
     - GDS, SIGNOFF PASS (29 checks)
     - +30.0
     - 0
     - +3.9 ps
     - 0
     - 0 (router); deck passes
     - 89.208 x 100.440
     - release.rst
   * - clean checkout, make -j 3 signoff (commit 3232bce, release 1.0.1's design and flows)
     - dce_bank
     - GDS, SIGNOFF PASS (29 checks)
     - +22.8
     - 0
     - +4.8 ps
     - 0
     - 0 (router); deck passes
     - 150.984 x 212.760
     - release.rst
   * - clean checkout, make -j 3 signoff (commit 3232bce, release 1.0.1's design and flows)
     - hadar_dce
     - GDS after 14_fix, SIGNOFF PASS (30 checks)
     - +29.3 (shift +35.8)
     - 0
     - +2.8 ps
     - 0
     - 0 router violations; drc and lvs pass
     - 351.864 x 234.360
     - release.rst
