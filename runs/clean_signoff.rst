Sign-off from a clean checkout
==============================

One ``make -j 3 signoff`` on a fresh clone of commit 3731261 (RTL 2fa3ae3;
every flow stage as in flow ccf3041, the Makefile changing only the cores of
the top's sign-off run), with an empty build folder: every level from its
RTL to GDS at 8 threads a stage, ``signoff run --record`` on each level as
soon as it was built (8 cores for the partitions, 13 for the top), then the
project's own checks. It started at 21:51 UTC and ended at 03:37 (5 h 46 min); make exited 2, because flat timing at SS failed as it had on these layouts before (signoff/pending, flat_timing).

Timeline (UTC, end of each step)
--------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - dce_tile
     - dce_bank
     - hadar_dce
   * - synthesis
     - 21:53
     - 21:52
     - 21:52
   * - global routing (11_grt)
     - 22:02
     - 22:05
     - 00:14 (floorplan from 00:02, after the bank's views)
   * - detailed routing (12_route)
     - 22:38 (36 min)
     - 23:04 (59 min)
     - 00:58 (44 min)
   * - routed hold stage (13_eco)
     - 23:14
     - 00:01
     - 01:43 (45 min)
   * - ECO on the routed block (14_fix)
     - not a partition stage
     - not a partition stage
     - 02:07 (23 min)
   * - fill, GDS and views
     - 23:16
     - 00:02
     - 02:10
   * - sign-off run
     - 23:31 (15 min)
     - 00:22 (20 min)
     - 03:19 (69 min)

Equality with the build folder
------------------------------

Every level came out equal to the layouts that the README's figures came
from (the third pass, runs/third_pass.rst): each level's
1_synth.v, every stage database that was compared (the top's 7_repair,
12_route, 13_eco and 14_fix among them), final.odb, final.v, final.def and
all eight partition views are equal byte for byte; each final.spef differs
only in its date line; KLayout's strmcmp finds no difference between the
GDS files, which differ as bytes only in their time stamps. The comparison
was made outside the repository (cmp, diff without the date line, strmcmp
-s), so the sign-off figures of the third pass stand for this run too, and
the runs below gave them again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - figure
     - dce_tile
     - dce_bank
     - hadar_dce
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup WNS / TNS, SS, both modes
     - +30.0 ps / 0
     - +22.8 ps / 0
     - +2.4 ps / 0
   * - hold, FF, both modes
     - +3.9 ps
     - +4.8 ps
     - +4.6 ps
   * - timed endpoints
     - 13,876
     - 17,046
     - 19,792
   * - power, TT
     - 34.0 mW
     - 79.2 mW
     - 219.9 mW
   * - bench MACs a cycle
     - 118.96
     - 119.04
     - 118.96
   * - drc check's run time
     - 847 s
     - 1,205 s
     - 4,116 s (173 of 864 windows)

Not applicable at the partitions: frozen, antenna (the kit has no rules),
rebuilt, levels, goals, faults and record (figures written to
runs/signoff.csv, not compared); at the top: frozen, antenna, rebuilt,
faults and record. At the top, lvs traced the GDS's metal and vias to the
cells' pins (ASAP7 has no LVS deck), and drc ran the deck on 173 of the
die's 864 windows, with 88,455 markers in 15 rules that stock blocks break
too, not judged; rtl compared with scan_en = 0. The figures that each run wrote to
runs/signoff.csv equal those already there.

Own checks (make signoff-own)
-----------------------------

- flat-SS: FAIL; setup -32.0 ps, all of it across partitions; hold +23.3 ps
  (+33.4 ps across partitions). Its cause is in doc/timing.rst, Views and
  flat timing; it stays pending.
- flat-FF: pass; setup +197.2 ps, hold +4.2 ps (+11.0 ps across partitions).
- clock-tile, clock-bank, clock-top: pass; the top's clk_core registers at
  397.5 to 834.9 ps at SS (mean 674.7 ps, 3,862 pins), clk_cfg 131.1 to
  245.4 ps (338 pins).
- final-check-tile, final-check-bank, final-check-top: pass.
- scan-tile, scan-bank, scan-top: pass.
- four-state: pass.
- ir-share: pass.
