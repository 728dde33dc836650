Release run
===========

``make -j 3 signoff`` is the release run. It builds both revisions from a
clean checkout to GDS with their hand-off, runs ``signoff run --release`` on
each of the five configurations as soon as what it reads is built, and then
the project's own checks of both revisions in four lanes. An own check that
fails while signoff/pending holds its row is reported open, and one that
passes while its row is still there fails, since the row must then go.

Clean run of commit 3232bce
---------------------------

``make -j 3 signoff`` ran on a fresh clone of commit 3232bce with an empty
build folder, beside the project's folder, on a machine without rumur, at 8
threads a flow stage, 8 cores for each partition's sign-off and 7 for each
engine's. It started at 17:31:54 UTC on 27 December and ended at 20:01:23,
so it took 2 h 29 min, and make exited 0. Its first step,
``make install-tools``, installed rumur from Debian's packages; ``make
tools`` then found its 16 commands, the klayout module and the platform.
The run was made as root, so install-tools' path through ``sudo -n`` for
another user was not run; ``make tools-negative`` runs only its failing
path, with a package that cannot be installed.
Only a CI rehearsal at nice 19 (17:33 to 17:41) shared the machine with it.

The design, its bench and its flows are those of release 1.0.1 (ea4c623):
the commits between change documents, run records and the release run's
installation step only. The layouts came out as release 1.0.1's: the same
figures, and the engine's GDS 163,310,980 bytes in the base revision and
163,722,960 in the ECO revision, as there.

.. list-table:: End of each step (UTC, 27 December)
   :header-rows: 1

   * - step
     - dce_tile
     - dce_bank
     - hadar_dce
     - ECO bank
   * - synthesis
     - 17:33
     - 17:32
     - 17:32
     - 17:33
   * - global routing (11_grt)
     - 17:37
     - 17:39
     - 18:26 (floorplan 18:20, after the bank's views)
     - not a stage of the ECO
   * - detailed routing (12_route)
     - 17:50
     - 17:59
     - 18:42
     - 18:44 (the ECO stage on the routed bank, its threshold-voltage
       step included)
   * - routed hold stage (13_eco)
     - 18:02
     - 18:19
     - 18:58
     -
   * - ECO on the routed block (14_fix)
     - not a partition stage
     - not a partition stage
     - 19:21
     -
   * - fill and GDS
     - 18:03
     - 18:19
     - 19:23
     - 18:46
   * - signoff run --release
     - 18:10
     - 18:28
     - 19:44
     - 18:54

The ECO engine's sign-off ended at 19:44 beside the base engine's, the
hand-off of both revisions at 19:25, and the own checks ran from 19:44 to
20:01. drc took 1,111 s (base engine) and 1,131 s (ECO engine) at 7 cores.

.. list-table:: Sign-off verdicts (``signoff run --release``, lock compared)
   :header-rows: 1

   * - configuration
     - verdict
     - setup WNS at SS
     - hold at FF
     - power at TT
   * - dce_tile
     - SIGNOFF PASS, 29 checks
     - +30.0 ps
     - +3.9 ps
     - 33.97 mW
   * - dce_bank
     - SIGNOFF PASS, 29 checks
     - +22.8 ps
     - +4.8 ps
     - 79.16 mW
   * - dce_bank_eco
     - SIGNOFF PASS, 30 checks
     - +15.0 ps
     - +4.2 ps
     - 79.18 mW
   * - hadar_dce
     - SIGNOFF PASS, 30 checks
     - +29.3 ps
     - +2.8 ps
     - 220.45 mW
   * - hadar_dce_eco
     - SIGNOFF PASS, 31 checks
     - +29.3 ps
     - +2.8 ps
     - 220.48 mW

The record check passed at each, so every figure lies within 2% of
runs/signoff.csv. The lines of the log::

    dce_tile: SIGNOFF PASS dce_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dce_bank: SIGNOFF PASS dce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dce_bank_eco: SIGNOFF PASS dce_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    hadar_dce: SIGNOFF PASS hadar_dce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    hadar_dce_eco: SIGNOFF PASS hadar_dce_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of both revisions passed (30 of 31), except eco-synth,
which is open under signoff/pending eco_gates: ``added: 10 flops, 175
gates (under 60 required)`` across the bank, 78 of them at the arbiter
(runs/eco_gates.rst). Among them: flat-SS setup +22.8 ps, hold +18.7 ps,
across partitions +53.3 and +32.6 ps; flat-FF hold +2.8 ps, no crossing
hold path among the 2,000 worst endpoints; ir-share 1.55% against 3.0%;
scan-top 13 chains, 21,057 scan flops. ``make handoff`` wrote 24 files and
a manifest for each revision, each manifest naming commit 3232bce.

Release 1.0.1
-------------

Release 1.0.1 lays out the sequencer's START refusal (CL-4). Its layouts
were built in steps on one clone (/var/cache on this machine, outside the
project's folder) at 8 threads a stage, and judged by one ``make -j 3
signoff``, which reused them by their signatures. It is not a run from an
empty folder.

.. list-table:: Steps (UTC, 27 December)
   :header-rows: 1

   * - step
     - commit
     - what it did
   * - 09:27 to 10:36
     - 9b435bc
     - the tile, the bank and their views (tile GDS 09:59, bank GDS and
       views 10:18), identical to release 1.0's: their flows and RTL are
       unchanged since
   * - 10:37 to 11:45
     - cecea5c
     - ``make -j 3 signoff`` (the first start at 10:36 stopped at once on
       the tool check: rumur was not installed): the tile, bank and ECO
       bank signed off (PASS), the top built to its routed hold stage
       (13_eco at 11:31, -33.8 ps at SS in the flow), then 14_fix_first
       stopped with EST-0104 in the routed ECO's clock-slew step (mended at
       6e99c8f)
   * - 12:00 to 12:23
     - 6e99c8f
     - 14_fix_first again, stopped at check_placement on the moved clock
       buffer (DPL-0006, mended at 9b24c1e); stopped by hand
   * - 12:25 to 12:52
     - 9b24c1e
     - ``make build/top/final.gds eco-engine``: two routed rounds (-14.0 ps,
       then +7.3 ps at SS, no router violation), the threshold-voltage step
       (17 cells, +31.2 ps in the flow), fill, the GDS and the ECO engine's
       GDS
   * - 13:05 to 13:10
     - 9b24c1e
     - ``signoff run --record --only`` on both engines (everything but lock,
       coverage, mutants, gatesim, equiv, rtl, macros, grid, antenna, ir,
       drc, lvs, rebuilt, levels, goals and faults), committed as 6447224:
       the wire length had moved 2.35% from the record
   * - 13:10:39 to 14:03:38
     - 6447224
     - ``make -j 3 signoff``: every flow stage found up to date, the five
       configurations under ``--release``, the hand-off and the own checks;
       make exited 2, since the ECO engine failed levels and, from it,
       record
   * - 14:00 to 14:24
     - ea4c623
     - ``signoff run signoff/hadar_dce_eco.toml --release`` in a checkout
       beside the project's folder, reading the same build: the ECO bank
       macro names its sign-off report

The ECO engine failed levels in the run of 6447224 with "dce_bank: no run
of its own has judged this GDS", though the ECO bank's run had judged that
GDS and RTL (the same hashes in both reports) and passed: the base bank's
run, which also judges a dce_bank, ended after it. Its power then left the
bank out (141.3 mW against the recorded 220.48). At ea4c623 the macro names
the ECO bank's report.

The clone lay outside the project's folder, so no ../shared/lock was found
there and every run of 6447224 reports lock N/A. ``signoff run --only lock``
of each of the five configurations at ea4c623, in a checkout beside the
project's folder, passes, and so does ``signoff lock``.

.. list-table:: Sign-off verdicts of release 1.0.1
   :header-rows: 1

   * - configuration
     - verdict
     - setup WNS at SS
     - hold at FF
     - power at TT
     - IR drop
     - bench MACs a cycle
   * - dce_tile
     - SIGNOFF PASS, 28 checks (6447224)
     - +30.0 ps
     - +3.9 ps
     - 34.0 mW
     - 0.762%
     - 118.96
   * - dce_bank
     - SIGNOFF PASS, 28 checks (6447224)
     - +22.8 ps
     - +4.8 ps
     - 79.2 mW
     - 0.66%
     - 119.04
   * - dce_bank_eco
     - SIGNOFF PASS, 29 checks (6447224)
     - +15.0 ps
     - +4.2 ps
     - 79.2 mW
     - 0.66%
     - 119.04
   * - hadar_dce
     - SIGNOFF PASS, 29 checks (6447224)
     - +29.3 ps (shift +35.8 ps)
     - +2.8 ps
     - 220.5 mW
     - 0.79%
     - 118.96
   * - hadar_dce_eco
     - SIGNOFF PASS, 31 checks (ea4c623)
     - +29.3 ps (shift +35.8 ps)
     - +2.8 ps
     - 220.5 mW
     - 0.79%
     - 118.96

TNS is 0 at every level. The lines of the log of 6447224::

    dce_tile: SIGNOFF PASS dce_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    dce_bank_eco: SIGNOFF PASS dce_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    dce_bank: SIGNOFF PASS dce_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    hadar_dce_eco: SIGNOFF FAIL hadar_dce_eco (not signed off): 28 passed; failed: levels, record; not applicable: lock, antenna, rebuilt, faults
    hadar_dce: SIGNOFF PASS hadar_dce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and of the ECO engine's run at ea4c623::

    SIGNOFF PASS hadar_dce_eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of the run of 6447224, in four lanes after the sign-offs: every
one passed but eco-synth, open under signoff/pending eco_gates.

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - flat-SS
     - pass: setup +22.8 ps, hold +18.7 ps; across partitions +53.3 and
       +32.6 ps
     - pass: setup +15.0 ps (inside the ECO bank), hold +18.7 ps; across
       partitions +53.8 and +32.6 ps
   * - flat-FF
     - pass: setup +214.3 ps, hold +2.8 ps; no hold path across partitions
       among the 2,000 worst endpoints
     - pass: setup +212.7 ps, hold +2.8 ps; no hold path across partitions
       among the 2,000 worst endpoints
   * - interface-SS, interface-FF
     - pass: the views read at most 29.2 ps (SS, 40 pins) and 4.1 ps (FF,
       20 pins) below flat timing
     - pass
   * - scan
     - pass: tile 2 x 1,666, bank 2 x 1,707; top 13 chains, 21,057 scan
       flops; scan-ports and its bad inputs pass
     - pass: the bank's chains 1,713 and 1,707; top 13 chains, 21,063 scan
       flops
   * - clock
     - pass: the top's clk_core registers at 396.4 to 794.7 ps (mean 684.5
       ps, 3,982 pins), clk_cfg 135.8 to 174.7 ps (mean 149.0, 338 pins)
     - pass: the ECO bank's clk_core registers at 222.0 to 325.8 ps (mean
       282.5 ps, 3,420 pins)
   * - final-check
     - pass at every level
     - pass
   * - ir-share
     - pass: worst partition plus top 1.55% against 3.0%
     - pass: 1.55% against 3.0%
   * - four-state
     - pass
     - pass
   * - model, model-mutants
     - pass
     -
   * - eco-proof
     -
     - pass
   * - eco-synth
     -
     - open (signoff/pending eco_gates)

``make handoff`` wrote 24 files and a manifest for each revision, naming
commit 6447224. The engine's GDS holds 189 structures, each library cell as
the platform draws it: 163,310,980 bytes in the base revision and
163,722,960 in the ECO revision.

Release 1.0
-----------

Release 1.0 is the run of commit af29e3e, made on a fresh clone
with an empty build folder, at 8 threads a flow stage, 8 cores for each
partition's sign-off and 7 for each engine's. It started at 04:17:02 UTC and
ended at 08:18:06, so it took 4 h 01 min, and make exited 0. Every one of
the five configurations ended in SIGNOFF PASS under ``signoff run
--release``, and every own check of both revisions passed, except eco-synth,
which is open under signoff/pending eco_gates (runs/eco_gates.rst). Scratch
runs of other forms of the ECO at 4 threads, their review's simulations and a
CI rehearsal shared the machine with it until about 05:40, so it took longer
than the first release run, whose layouts it reproduced.

Timeline
--------

.. list-table:: End of each step (UTC)
   :header-rows: 1

   * - step
     - dce_tile
     - dce_bank
     - hadar_dce
     - ECO bank
   * - synthesis
     - 04:18
     - 04:17
     - 04:17
     - 04:17
   * - global routing (11_grt)
     - 04:23
     - 04:25
     - 05:38 (floorplan 05:26, after the bank's views)
     - not a stage of the ECO
   * - detailed routing (12_route)
     - 04:41 (18 min)
     - 04:53 (28 min)
     - 06:01 (23 min)
     - 06:02 (the ECO stage on the routed bank)
   * - routed hold stage (13_eco)
     - 04:59
     - 05:23
     - 06:28
     - 06:03 (threshold-voltage step)
   * - ECO on the routed block (14_fix)
     - not a partition stage
     - not a partition stage
     - 07:07
     -
   * - fill and GDS
     - 05:00
     - 05:24
     - 07:08
     - 06:05
   * - signoff run --release
     - 05:11
     - 05:37
     - 07:58
     - 06:18

The ECO engine's sign-off ended at 07:55 beside the base engine's, the
hand-off of both revisions at 07:13, and the own checks ran from 07:58 to
08:18. The critical path is the bank's flow, the top's flow and the engine's
sign-off, in which drc took 2,724 s (base) and 2,792 s (ECO) at 7 cores.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup WNS at SS
     - hold at FF
     - power at TT
     - IR drop
     - bench MACs a cycle
   * - dce_tile
     - SIGNOFF PASS, 29 checks
     - +30.0 ps
     - +3.9 ps
     - 34.0 mW
     - 0.762%
     - 118.96
   * - dce_bank
     - SIGNOFF PASS, 29 checks
     - +22.8 ps
     - +4.8 ps
     - 79.2 mW
     - 0.66%
     - 119.04
   * - dce_bank_eco
     - SIGNOFF PASS, 30 checks
     - +15.0 ps
     - +4.2 ps
     - 79.2 mW
     - 0.66%
     - 119.04
   * - hadar_dce
     - SIGNOFF PASS, 30 checks
     - +12.2 ps (shift +27.8 ps)
     - +1.7 ps
     - 220.6 mW
     - 0.79%
     - 118.96
   * - hadar_dce_eco
     - SIGNOFF PASS, 31 checks
     - +12.2 ps (shift +27.8 ps)
     - +1.7 ps
     - 220.6 mW
     - 0.79%
     - 118.96

TNS is 0 at every level, and the record check passed at each, so every
figure lies within 2% of runs/signoff.csv. The figures are those of the
first release run. The lines of the log::

    dce_tile: SIGNOFF PASS dce_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dce_bank: SIGNOFF PASS dce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dce_bank_eco: SIGNOFF PASS dce_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    hadar_dce_eco: SIGNOFF PASS hadar_dce_eco: 31 passed; not applicable: antenna, rebuilt, faults
    hadar_dce: SIGNOFF PASS hadar_dce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - flat-SS
     - pass: setup +12.2 ps, hold +19.1 ps; across partitions +42.2 and
       +31.6 ps
     - pass: the same figures
   * - flat-FF
     - pass: setup +221.7 ps, hold +1.7 ps; no hold path across partitions
       among the 2,000 worst endpoints
     - pass: setup +223.2 ps, hold +1.7 ps; no hold path across partitions
       among the 2,000 worst endpoints
   * - interface-SS, interface-FF
     - pass: the views read at most 30.5 ps (SS, 40 pins) and 5.8 ps (FF,
       20 pins) below flat timing
     - pass: the same figures
   * - scan
     - pass: tile 2 x 1,666, bank 2 x 1,707; top 13 chains, 21,057 scan
       flops; scan-ports and its bad inputs pass
     - pass: the bank's chains 1,713 and 1,707; top 13 chains, 21,063 scan
       flops
   * - clock
     - pass: the top's clk_core registers at 411.0 to 853.8 ps (mean 700.1
       ps, 3,982 pins), clk_cfg 133.3 to 279.3 ps
     - pass: the ECO bank's clk_core registers at 222.0 to 325.8 ps (mean
       282.5 ps, 3,420 pins)
   * - final-check
     - pass at every level
     - pass
   * - ir-share
     - pass: worst partition plus top 1.55% against 3.0%
     - pass: 1.55% against 3.0%
   * - four-state
     - pass
     - pass
   * - model, model-mutants
     - pass
     -
   * - eco-proof
     -
     - pass
   * - eco-synth
     -
     - open (signoff/pending eco_gates): 10 flops and 78 gates added to the
       arbiter, 175 to the bank, against under 60

Hand-off
--------

``make handoff`` wrote 24 files and a manifest (MANIFEST.md) for each
revision, under build/handoff/base and build/handoff/eco, each manifest
naming commit af29e3e. The ECO manifest lists 11 files that differ from the
base: the engine's GDS, its three Liberty views and its hierarchy netlist,
and the bank's GDS, three Liberty views, netlist and SPEF. The engine's GDS
is 166,217,414 bytes in the ECO revision.

First release run (commit c232c75)
----------------------------------

The first release run was made on a fresh clone of commit c232c75 with an
empty build folder, at 8 threads a flow stage, 8 cores for each partition's
sign-off and 7 for each engine's. It started at 23:22:30 UTC and ended at 02:47:00, so it
took 3 h 24 min. make exited 2. Every level of the base revision and the ECO
bank ended in SIGNOFF PASS, and so did every base own check. The ECO engine
failed only the record check, and five ECO own checks failed on two faults
of the Makefile and of a report script, which are fixed.

Timeline of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: End of each step (UTC)
   :header-rows: 1

   * - step
     - dce_tile
     - dce_bank
     - hadar_dce
     - ECO bank
   * - synthesis
     - 23:23
     - 23:23
     - 23:23
     - 23:22
   * - global routing (11_grt)
     - 23:28
     - 23:29
     - 00:30 (floorplan 00:21, after the bank's views)
     - not a stage of the ECO
   * - detailed routing (12_route)
     - 23:43 (15 min)
     - 23:54 (25 min)
     - 00:48 (18 min)
     - 00:52 (the ECO stage on the routed bank)
   * - routed hold stage (13_eco)
     - 23:58
     - 00:18
     - 01:10
     - 00:54 (threshold-voltage step, fill and GDS)
   * - ECO on the routed block (14_fix)
     - not a partition stage
     - not a partition stage
     - 01:39
     -
   * - fill and GDS
     - 23:59
     - 00:19
     - 01:40
     - 00:54
   * - signoff run --release
     - 00:08
     - 00:29
     - 02:34 (from 01:45)
     - 01:05

The ECO engine's sign-off ran from 01:45 to 02:31 beside the base engine's,
the hand-off of both revisions ended at 02:39, and the own checks ran from
02:34 to 02:47. The critical path is the bank's flow, the top's flow and the
engine's sign-off, in which drc took 2,972 s at 7 cores.

The flow reproduced the layouts of the runs that first made them. The top's
global-route repair read -491.72, -131.81 and +7.06 ps, its 14_fix rounds
-2.2 ps and its threshold-voltage step +12.2 ps, as in run 16
(runs/closure.rst), and every sign-off figure lies within the record check's
2% of runs/signoff.csv. The stage databases of the earlier runs were not kept,
so they were not compared byte for byte.

Sign-off verdicts of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup WNS at SS
     - hold at FF
     - power at TT
     - IR drop
     - bench MACs a cycle
   * - dce_tile
     - SIGNOFF PASS, 29 checks
     - +30.0 ps
     - +3.9 ps
     - 34.0 mW
     - 0.762%
     - 118.96
   * - dce_bank
     - SIGNOFF PASS, 29 checks
     - +22.8 ps
     - +4.8 ps
     - 79.2 mW
     - 0.66%
     - 119.04
   * - dce_bank_eco
     - SIGNOFF PASS, 30 checks
     - +15.0 ps
     - +4.2 ps
     - 79.2 mW
     - 0.66%
     - 119.04
   * - hadar_dce
     - SIGNOFF PASS, 30 checks
     - +12.2 ps (shift +27.8 ps)
     - +1.7 ps
     - 220.6 mW
     - 0.79%
     - 118.96
   * - hadar_dce_eco
     - SIGNOFF FAIL: 30 checks passed, record failed
     - +12.2 ps (shift +27.8 ps)
     - +1.7 ps
     - 220.6 mW
     - 0.79%
     - 118.96

TNS is 0 at every level. At both engines the drc deck ran on 173 of the die's
864 windows, with no violation and 90,940 (base) and 91,099 (ECO) markers in
16 rules that stock blocks break too, which are not judged. lvs traced the
GDS's metal and vias to the cells' pins, since ASAP7 has no LVS deck. Sign-off
counts 126,108 logic cells in the base engine and 126,220 in the ECO engine.

The ECO engine's record check failed because runs/signoff.csv held no row of
it yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hadar_dce_eco: run once with --record, and commit it

Its figures were then recorded on the same layouts with ``signoff run
signoff/hadar_dce_eco.toml --record --only
lock,design,bench,size,placement,routing,power,parasitics,slack,constrained,exceptions,sdc,clocks,electrical,corners``
(14 figures, commit ecd1772), and ``signoff run signoff/hadar_dce_eco.toml
--release -j 10`` was run again on them from 02:43 to 03:25: SIGNOFF PASS,
31 checks, with the same figures (drc 2,430 s).

Own checks of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - flat-SS
     - pass: setup +12.2 ps, hold +19.1 ps; across partitions +42.2 and
       +31.6 ps
     - FAIL in the release run; when run again, pass: setup +12.2 ps,
       hold +19.1 ps; across partitions +42.2 and +31.6 ps
   * - flat-FF
     - pass: setup +221.7 ps, hold +1.7 ps; no hold path across partitions
       among the 2,000 worst endpoints
     - FAIL in the release run; when run again, pass: setup +223.2 ps,
       hold +1.7 ps; no hold path across partitions among the 2,000 worst
       endpoints
   * - interface-SS, interface-FF
     - pass: the views read at most 30.5 ps (SS, 40 pins) and 5.8 ps (FF,
       20 pins) below flat timing
     - FAIL in the release run; when run again, pass: at most 30.5 ps (SS,
       40 pins) and 5.8 ps (FF, 20 pins) below flat timing
   * - scan
     - pass: tile 2 x 1,666, bank 2 x 1,707; top 13 chains, 21,057 scan
       flops, 2,149 shift cycles; scan-ports and its bad inputs pass
     - pass: the bank's chains 1,713 and 1,707; top 13 chains, 21,063 scan
       flops
   * - clock
     - pass: the top's clk_core registers at 411.0 to 853.8 ps (mean 700.1
       ps, 3,982 pins), clk_cfg 133.3 to 279.3 ps
     - FAIL in the release run; when run again, pass: the ECO bank's
       clk_core registers at 222.0 to 325.8 ps (mean 282.5 ps, 3,420 pins)
   * - final-check
     - pass: SLVT 0% at every level, M7 reservation 33.6% with no signal in
       it
     - pass: SLVT 0 of 25,666 cells in the ECO bank
   * - ir-share
     - pass: 0.76% + 0.79%, worst partition plus top 1.55% against 3.0%
     - pass: 1.55% against 3.0%
   * - four-state
     - pass
     - pass
   * - model, model-mutants
     - pass (the models of commit c232c75)
     -
   * - eco-proof
     -
     - pass
   * - eco-synth
     -
     - open (signoff/pending eco_gates): 10 flops and 175 gates added to
       the bank, over the 60 required

Two faults stopped the ECO revision's own checks. make eco-clock failed
because flow/clock_report.tcl wrote its report into a reports folder that the
ECO bank's build folder did not have (fixed at commit ecd1772). eco-synth, in
the third lane, synthesized the patched bank into build/eco/synth, where the
ECO stage's own netlist lies. In the first lane make eco-flat-SS then found
that netlist changed, ran the ECO stage again on it, and stopped::

    cone patch: 5107 shared points, 378 differ, 10 new registers
    cone patch: no net of the changed netlist matches bank_read* bank_write* write_grant grant*

because the counting netlist does not keep the arbiter's output nets.
eco-flat-FF and both eco-interface checks failed the same way. eco-synth now
counts in build/eco/count (commit eef0610).

The own checks were then run again, from 03:25 to 03:48, with ``make
signoff-own`` at commit eef0610 on a copy of the release run's build folder,
after the ECO stage's netlist had been made again by its own rule. The ECO
stage ran again on it and gave a database equal byte for byte to the release
run's (build/eco/route/13_eco.odb), so the ECO bank's later stages were
reused. Every own check of both revisions passed, eco-synth aside, which
stays open (signoff/pending eco_gates), and eco-synth left build/eco/synth
unchanged (its checksum before and after). The copy's model results were
older than the model sources of this commit, and make judges them by date,
so the models were run again in an empty folder (``make -j 3 model
model-mutants``): 36 runs and 12 broken models, each as required.

Wall time
---------

The release run of af29e3e took 4 h 01 min, and the first one 3 h 24 min on
an otherwise idle machine, against the requirement of about six hours.
