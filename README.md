# Hadar-DCE

Hadar-DCE is a dilated 3-D convolution engine in ASAP7 at 1.0 GHz. It
computes one 3x3x3 INT8 layer at a time, at dilation 1, 2 or 4, with 16
input and 2 or 4 output channels, over a slab of up to 2,048 voxels held in
eight activation banks. Four tiles of 32 multipliers give a peak of 128 MACs
a cycle. The engine is a top (`hadar_dce`), a bank partition (`dce_bank`)
and a tile partition (`dce_tile`) placed four times.

![the routed engine of release 1.0.1](runs/hadar_dce_engine.png)

The picture is the routed engine of release 1.0.1, drawn from the top's GDS
with each partition's layout in place by `make picture-engine`: the bank's
eight SRAMs in blue in the middle, each tile's RAM (red) and register files
(purple) at the outer edge, the partitions' wiring in pale blue and the
top's in amber in the channels.

## Releases

| version | commit | signed off by | what changed |
|---|---|---|---|
| 1.0 | af29e3e | `make -j 3 signoff` on a fresh clone of af29e3e with an empty build folder, 4 h 01 min, SIGNOFF PASS under `--release` at every level of both revisions (runs/release.rst) | the base and ECO revisions to GDS with their hand-off |
| 1.0.1 | ea4c623 | `make -j 3 signoff` on a clone of 6447224 whose build folder held the layouts that the same flows had built (reused by their signatures, not a build from an empty folder), then `signoff run --release` of the ECO engine at ea4c623: SIGNOFF PASS at every level of both revisions (runs/release.rst, Release 1.0.1) | a START that could never run is refused (CL-4), for a deadlock of two STARTs in both revisions; the interface manual's clocks during resets, clock tolerance, port timing, stream gaps and races; the top's layout again, by release 1.0's flow with the routed ECO's clock-slew step; the engine GDS with each cell defined once; the tool check ahead of the release run |
| 1.1 | deferred, not marked | | the top's chains by clock leaf with lockup latches (runs/top_hold.rst): flow/top_cts.tcl and flow/scan_restitch.tcl, which run at commit 9b435bc and are not part of the flow since |

Release 1.0 is built again from its own commit: check out af29e3e into an
empty folder, install rumur (that commit has no tool check), and run
`make -j 3 signoff`. Release 1.0.1 is built the same way from ea4c623
(install rumur there too: its tool check stops the run without it). The
commits after ea4c623 change documents, run records and the release run's
installation of its Debian packages (`make install-tools`); none changes the
design, its bench or its flows. From 3232bce on, `make -j 3 signoff`
installs rumur itself. At 3232bce it built both revisions of release
1.0.1's design on a fresh clone with an empty build folder, on a machine
without rumur, in 2 h 29 min: SIGNOFF PASS under `--release` at every level
of both revisions, with the lock compared (runs/release.rst, Clean run of
commit 3232bce).

## Targets and results

The figures come from the sign-off of release 1.0.1 (runs/release.rst,
Release 1.0.1), unless a row names another run: `make -j 3 signoff` on a
clone of commit 6447224, started at 13:10:39 UTC, and the ECO engine's
`signoff run --release` at ea4c623 (its bank macro names its sign-off
report; nothing else changed). The partitions' layouts are those of release
1.0, built again from identical inputs; the top's was built by the flow of
9b24c1e, and the make at 6447224 found every stage up to date by its
signature. `signoff run --release` judged each level with extracted
parasitics at SS, TT and FF in both modes: SIGNOFF PASS on dce_tile (28
checks), dce_bank (28), hadar_dce (29), dce_bank_eco (29) and hadar_dce_eco
(31, lock included, at ea4c623). The clone lay outside the project's
folder, so the runs of 6447224 found no lock to compare (lock N/A); `signoff
run --only lock` of each configuration at ea4c623 passes, as does `signoff
lock`. Every own check passed, except eco-synth, the ECO's gate count, which
is open. The clean run of commit 3232bce, from an empty folder, gave the
same sign-off figures, each within the record check's 2% of
runs/signoff.csv; those of this section that its reports give (setup, hold,
power, IR drop, clock slew, port skew, bench, die area, synthesized cells)
and its flat-SS, flat-FF and ir-share figures are equal, with the lock
compared at each of the five configurations (lock passes; 29, 29, 30, 30
and 31 checks), and the same engine GDS sizes.

### Base revision

| target | required | measured | run |
|---|---|---|---|
| clk_core at SS | 1.0 GHz, WNS >= 0 | tile +30.0 ps, bank +22.8 ps, top +29.3 ps (shift +35.8 ps), TNS 0 at every level (sign-off) | release 1.0.1 |
| flat timing at SS | WNS >= 0 | +22.8 ps, across partitions +53.3 ps; hold +18.7 ps, across partitions +32.6 ps (make flat-SS) | release 1.0.1 |
| hold at FF | no violation | tile +3.9 ps, bank +4.8 ps, top +2.8 ps (sign-off); flat +2.8 ps, no hold path across partitions among the 2,000 worst (make flat-FF) | release 1.0.1 |
| loop slack at SS, restructured | at least 100 ps | routed +119.3 ps generators, +239.0 ps bank address (table below) | eco/README.md |
| sustained workload | at least 115 MACs a cycle | 118.96 (top bench), 119.04 (bank bench) | release 1.0.1, bench test=workload |
| outline | rectangle, 1.5:1 | 351.864 x 234.360 um, 1.5014:1 | release 1.0.1, make final-check-top |
| tile utilization | 54% starting | 53.9% placed, 58.7% routed (sign-off's, macros included) | runs/full_pass.rst |
| bank utilization | 46% starting | 44.3% placed, 46.5% routed | runs/full_pass.rst |
| top channels | at most 12 um | edges 10.8 um; west 11.016 and east 10.584 um beside the bank; 11.88 um between tiles | doc/floorplan.rst, floorplan check |
| layers | partitions to M6, top to M7 with a third of M7 reserved | partitions to M6, top to M7 (sign-off's routing check); M7 reservation 33.6%, no signal in it (make final-check-top) | release 1.0.1 |
| SLVT share | at most 32% of cells | 0% at every routed level | release 1.0.1, make final-check-LEVEL |
| static IR drop | 2% a partition, 1% at the top | tile 0.762%, bank 0.66%, top 0.79% (sign-off's, at TT power 34.0, 79.2 and 220.5 mW); worst partition plus top 1.55% against 3.0% (make ir-share) | release 1.0.1 |
| DRC, LVS, router | clean | 0 router violations at every level; drc and lvs pass at every level (at the top the deck on 173 of 864 windows, 89,618 markers in 15 rules that stock blocks break too, not judged; lvs traces wires to the cells' pins, since ASAP7 has no LVS deck) | release 1.0.1 |
| clock slew, port skew | 60 ps at TT, 50 ps | tile 33.9 / 19.6 ps, bank 40.3 / 40.3 ps, top 39.5 / 33.5 ps | release 1.0.1 |
| scan chains | every chain shifts | tile 2 x 1,666 and bank 2 x 1,707 on the routed netlists; top 13 chains, 21,057 scan flops across the hierarchy, 2,149 shift cycles | release 1.0.1, make scan-LEVEL |
| die area (goal from RTL freeze) | tile 9,000, bank 32,200, engine 82,500 um2 | tile 8,960.1, bank 32,123.4, engine 82,462.8 um2 (sign-off, goals pass) | release 1.0.1 |
| cells | about 126,000 placed (tile 24,000, bank 19,000, top 11,000) | synthesized: tile 23,954, bank 22,799, top 14,359; placed: tile 26,697, bank 25,504, top 22,696, engine 154,988; sign-off's logic cells across the levels 126,051 | release 1.0.1 |
| make signoff | about six hours | 2 h 29 min from a clean checkout of 3232bce (release 1.0.1's design, both revisions, make exited 0), with only a CI rehearsal beside it for 8 minutes; release 1.0: 4 h 01 min from a clean checkout of af29e3e, with scratch runs beside it for its first 80 minutes | runs/release.rst |
| CI | about 20 minutes | 536 s on a fresh clone of ea4c623 with an empty HOME at nice 19 beside the ECO engine's sign-off; 693 s (cecea5c) beside the top's detailed routing; release 1.0: 469 s (31f8e40) on an idle machine | .ci/run |

### ECO revision

The ECO revision is the base top and tiles with the ECO bank (eco/README.md).

| target | required | measured | run |
|---|---|---|---|
| clk_core at SS | 1.0 GHz, WNS >= 0 | ECO bank +15.0 ps, ECO engine +29.3 ps (shift +35.8 ps), TNS 0 (sign-off) | release 1.0.1 |
| flat timing at SS | WNS >= 0 | +15.0 ps (inside the ECO bank), across partitions +53.8 ps; hold +18.7 ps, across partitions +32.6 ps (make eco-flat-SS) | release 1.0.1 |
| hold at FF | no violation | ECO bank +4.2 ps, ECO engine +2.8 ps (sign-off); flat +2.8 ps, no hold path across partitions among the 2,000 worst (make eco-flat-FF) | release 1.0.1 |
| cells added or moved | at most 250 | 189 added, 0 moved, 19 removed, 73 resized, 604 nets rerouted (sign-off's frozen check on the routed ECO bank against the base; the eco_cells goal passes) | release 1.0.1 |
| gates added to the arbitration loop | under 60 | 78 at the arbiter (52 logic gates and 26 buffers, with 10 flops) and 175 across the bank (129 logic gates and 46 buffers), both from make eco-synth; open after three forms (the two others over the 250 cells on the routed bank) | eco/README.md, runs/eco_gates.rst |
| loop slack at SS after the ECO | within the 100 ps kept | generators +68.6 ps, bank address +215.2 ps routed, 50.7 and 23.8 ps spent | eco/README.md |
| sustained workload | at least 115 MACs a cycle | 119.04 (bank bench), 118.96 (top bench on the ECO RTL) | release 1.0.1 |
| equivalence | final netlist equal to the patched RTL | equiv and rtl pass at the ECO bank and the ECO engine | release 1.0.1 |
| new flops | on existing clock leaves and scan chains | 10 flops on arbiter leaves (frozen check with an except for each); the bank's chains 1,713 and 1,707, shifted in the engine's 13 chains (21,063 scan flops) | release 1.0.1, make eco-scan-top |
| static IR drop | as the base | ECO bank 0.66%, ECO engine 0.79%, worst partition plus top 1.55% against 3.0% (make eco-ir-share) | release 1.0.1 |
| SLVT share | at most 32% | 0 of 25,666 cells in the ECO bank | release 1.0.1, make eco-final-check |
| DRC, LVS | clean | pass at the ECO bank and the ECO engine (89,777 stock markers at the engine, not judged) | release 1.0.1 |

The ECO stage counts its own work differently from sign-off's frozen check:
it reports 189 cells added, 15 removed, none resized and 478 nets routed
again (build/eco/route/13_eco.log). Sign-off also counts the four spare flops
that the patch renames to the ECO's registers as removed, the 73 cells of the
base among the 89 that the threshold-voltage step swaps from RVT to LVT as
resized (the other 16 are cells the patch added), and every net whose wires
differ from the base as rerouted, which takes in neighbours that the router
moved. make eco-synth compares two syntheses: the arbiter alone gains 78
gates, and the whole bank 175, since abc maps the flat bank afresh and moves
gates outside the arbiter too.

The arbitration loop's slack at SS (flow/loop_report.tcl), at the generator
registers and at the bank address registers. The restructured form keeps 100
ps for the ECO's extra grant level.

| form | generators | bank address | run |
|---|---|---|---|
| plain, placed | +25.5 ps | +26.6 ps | runs/plain_loop.rst (RTL ded7961) |
| restructured, placed | +102.1 ps | +257.8 ps | runs/restructured_loop.rst (RTL 2fa3ae3) |
| restructured, routed (base) | +119.3 ps | +239.0 ps | eco/README.md (bank final.odb, commit ea85275) |
| after the ECO, routed | +68.6 ps | +215.2 ps | eco/README.md (ECO bank, commit 51baac1) |
| spent by the ECO of its 100 ps | 50.7 ps | 23.8 ps | |

The macros have typical timing views only, so every figure on a path
through an SRAM is an estimate (doc/timing.rst gives the derates).

In release 1.0.1 the engine as placed holds 154,988 standard cells against
the estimate of about 126,000, and sign-off's logic-cell count, which leaves
out the flow's hold buffers, repeaters, clock cells and ties, is 126,051
across the levels. The tile meets its estimate. The bank (22,799 synthesized
against 19,000) and the top (14,359 at this RTL against 11,000) need more for their 128-bit crossbar and fill queue and
their result FIFOs, and their planned sizes in doc/spec.rst (Size) are the
synthesized counts. The cells figure in each locked limits file is a ceiling
at twice the estimate, since synthesis settings alone can move a count by
half, and sign-off's size check allows 1.5 times the synthesized count; the
estimates themselves are judged in this table.

### The top of release 1.0.1

The top was laid out again for the sequencer's change, by release 1.0's
flow (the chains stitched by location, the reset copies at the centre of
their loads, two routed ECO rounds) with the routed ECO's clock-slew step and
its threshold-voltage step aimed at 30 ps. On the routed top (make cells-top,
make clock-top):

| figure | release 1.0 | release 1.0.1 |
|---|---|---|
| placed cells | 23,286 | 22,696 |
| synthesized logic still placed | 13,611 of 14,420 | 13,554 of 14,359 |
| hold buffers | 4,206 | 3,906 |
| repair buffers and repeaters | 3,395 | 3,235 (1,236 from timing-driven global placement, 1,495 long-wire, 497 slew and load, 7 setup) |
| clock cells with dummy loads | 1,706 | 1,633 |
| port and scan port buffers | 366 | 366 |
| placed logic area, of which hold buffers | 3,566.7 um2, 306.6 um2 | 3,503.3 um2, 284.7 um2 |
| channels' rows used (11,913.4 um2) | 30.9% | 30.4% |
| clk_core insertion at the flops | 411.0 to 853.8 ps, mean 700.1 | 396.4 to 794.7 ps, mean 684.5 |
| clk_cfg insertion at the flops | 133.3 to 279.3 ps, mean 167.2 | 135.8 to 174.7 ps, mean 149.0 |
| setup WNS at SS, functional and shift (sign-off) | +12.2 ps, +27.8 ps | +29.3 ps, +35.8 ps |
| hold WNS at FF (sign-off) | +1.7 ps | +2.8 ps |
| engine power at TT, workload activity (sign-off) | 220.6 mW | 220.5 mW |
| worst clock slew at TT (sign-off) | 50.5 ps | 39.5 ps |
| engine GDS (make top-gds) | 187 structures, 165,722,900 bytes, INVx1_ASAP7_75t_R with 153 shapes | 189 structures, 163,310,980 bytes (ECO engine 163,722,960), each library cell as the platform draws it |

The routed ECO's clock-slew step moved one leaf buffer: the tree left
clkbuf_1_1__f_clktap_net_37 14 to 19 um from its 15 clock gates in the
result unit, 77.7 ps at SS after the routed hold stage, and moved to the mean
place of its loads it read under 60 ps at SS in the second round.

The job that would cut the top's hold buffers (release 1.1) is deferred. Its
trial tops, which stitched the chains again by clock leaf with lockup latches
(1,716 hold buffers on the third, which failed sign-off on crossings and
clock slew), are recorded in runs/top_hold.rst; their scripts
(flow/top_cts.tcl, flow/scan_restitch.tcl) stay in the tree outside the
flow and run at commit 9b435bc.

## Building

Required tools are listed below. `make signoff` first installs, where
their commands are missing, the Debian packages of the table (rumur, gcc,
gzip, patch, coreutils), as root or through sudo without a password, and
the klayout module where `$PYTHON_EXE` lacks it (`make install-tools`). It
then runs `make tools`, which checks every tool that the release run calls,
so a tool that is missing and could not be installed stops the run at once
with its name. The ASAP7 platform is read where the OpenROAD
flow scripts install it (`$FLOW_HOME/platforms/asap7`).

| tool | used by | install |
|---|---|---|
| `signoff` | sign-off of every configuration | the machine's sign-off command, on PATH |
| Yosys with read_slang, OpenROAD and its `sta`, KLayout, SymbiYosys (`sby`) with `yices-smt2`, Icarus Verilog (`iverilog`, `vvp`), Verilator 5 | synthesis, the flow, GDS, the ECO proof, simulations | the EDA tool set of the OpenROAD flow scripts' installation, on PATH |
| the `klayout` Python module in `$PYTHON_EXE` | GDS merge and checks, pictures | `$PYTHON_EXE -m pip install klayout` |
| Python 3 with pytest | model tests, the own checks' scripts | `python3 -m pip install pytest` |
| rumur and a C compiler | `make model`, `make model-mutants` | `apt-get install rumur gcc` |
| gzip, patch, sha256sum | libraries, the ECO's patches, stage signatures | `apt-get install gzip patch coreutils` |

| command | what it does |
|---|---|
| `make install-tools` | the Debian packages and the klayout module of the table, where missing, failing with the name of a package that it could not install (its log is build/install-tools.log) |
| `make tools` | every tool that the release run calls, failing with the name of one that is missing (`make tools-negative` shows it and `make install-tools` failing) |
| `make ci` | the test command: model tests, bench, coverage and mutants of every level, the bank flow check, the early constraint checks and the floorplan check, in three lanes side by side (10 threads) |
| `make -j 3 signoff` | the release run: both revisions from their sources to GDS with their hand-off (8 threads a stage), `signoff run --release` on each of the five configurations as soon as what it reads is built (the two engines side by side), then the project's own checks on both revisions in four lanes (2 h 29 min from a clean checkout of 3232bce, runs/release.rst; `SIGNOFF_CORES` sets the partitions' sign-off cores, 8 by default, and `SIGNOFF_CORES_TOP` each engine's, 7; `SIGNOFF_MODE=--record` writes the figures to runs/signoff.csv instead) |
| `make top-place` | every level through synthesis and scan-stitched detailed placement |
| `make tile-gds bank-gds`, `make tile-views bank-views` | a partition through the tree, hold repair, routing, the routed hold stage, fill and GDS; its abstract and one timing view a corner, with the derates and a 150 ps input edge |
| `make top-gds`, `make top-fix` | the top through the same stages from the partitions' views, then its ECO on the routed block (14_fix), fill and GDS |
| `make tile-report bank-report top-report` | placed timing, congestion and a layout picture |
| `make picture-engine` | the routed engine drawn from the merged layouts (runs/hadar_dce_engine.png) |
| `make bank-loop LOOP_STAGE=final` | the arbitration loop report (placed by default) |
| `make scan-tile scan-bank scan-top`, `make scan-tile-faults` | the scan shift simulation of every chain of a routed netlist, and its bad inputs |
| `make scan-ports`, `make scan-ports-faults` | the facts behind the functional false path from scan_in, on the routed netlists, and two bad inputs |
| `make flat-SS flat-FF`, `make interface-SS interface-FF` | flat timing across the hierarchy; the 20 worst partition pins read through the views and flat, and the edge at every partition input |
| `make clock-LEVEL`, `make memory-LEVEL`, `make final-check-LEVEL`, `make cells-LEVEL` | clock insertion, the SRAM stages, the SLVT, outline and M7 targets, and the placed cells by kind |
| `make four-state` | the four-state Icarus run after reset |
| `make model` | the Murphi models of the bank arbitration (outside CI, about 35 minutes at two threads) |
| `make eco-rtl eco-tb eco-function eco-synth`, `make eco-bank` | the functional ECO's patched RTL and bench under build/eco, its bench, coverage and mutants, its added cells, and its stage on the routed bank (eco/README.md) |
| `make eco-flat-SS eco-flat-FF eco-interface-SS eco-interface-FF`, `make eco-scan eco-scan-top eco-clock eco-final-check eco-four-state eco-ir-share` | the own checks on the ECO engine: the base top and tiles with the ECO bank |
| `make handoff`, `make handoff-base handoff-eco` | the hand-off to chip integration in build/handoff/base and build/handoff/eco, building what it needs: each level's GDS, abstract, timing views at SS, TT and FF, netlist and SPEF, the engine as one hierarchy netlist, its SDC by mode, and a manifest of sizes, checksums and source runs (doc/integration.rst) |

`build/` holds every generated file. A flow stage runs again when the
content of its inputs changes, not their dates, so a new checkout reuses a
build folder that it finds. `signoff run signoff/NAME.toml` judges a level;
signoff/pending lists what is still open.

## Documents

- doc/spec.rst: the specification and plan (mapping, schedule, loop, latency, partitions, clocks, resets, sizes, the ECO revision)
- doc/interface.rst: ports, registers, streams and the outcome when requests meet, in both revisions
- doc/design_review.rst: the review findings, fixes and the tests that cover them
- doc/model_check.rst: the protocol models and their results
- doc/verification.rst: the testbench runs
- doc/timing.rst, doc/floorplan.rst: constraints, budgets, derates, views, outlines and power grid
- eco/README.md: the functional ECO's patches, bench and runs
- runs/runs.rst and the records beside it, runs/closure.rst the latest

## Status (figures: release 1.0.1, runs/release.rst, unless an item names another run)

Release 1.0.1 is commit ea4c623. Both revisions are laid out with the
sequencer's START refusal and end in SIGNOFF PASS under `signoff run
--release` at every level. The base revision is signed off. The ECO revision
is signed off by the command, but not against the requirement of under 60
gates added to the arbitration loop, which is open (eco_gates below). Its
sign-off was not one clean run from an empty folder: the partitions were
built by a make at 9b435bc and the top by makes at cecea5c and 9b24c1e on
the same inputs, and `make -j 3 signoff` at 6447224 reused them by their
signatures (runs/release.rst, Release 1.0.1). One `make -j 3 signoff` from
an empty folder at commit 3232bce has since built the same design and
flows, with the same figures: SIGNOFF PASS at every level of both
revisions, the lock compared (runs/release.rst, Clean run of commit
3232bce).

RTL freeze: declared at commit 2fa3ae3; four changes followed, each for a
report on a routed layout or a failing test (doc/spec.rst, "RTL freeze";
doc/design_review.rst, CL-1 to CL-4). The tile and the bank are unchanged by
all four.

Closed:
- the specification, interface manual, review table, Murphi models and the reference model; the read wait is bounded by the round, at most 13,825 refusals in the base revision and 19,010 with the ECO at N = 256 (doc/spec.rst, Read wait), which make model checks with job ends at two and three generators (doc/model_check.rst);
- the full-size RTL of all three levels; the top bench's twelve runs pass (16 of 16 items) and drive every input from the interface; the bank bench's twelve runs pass; mutants in release 1.0.1: tile 26 of 30, bank 30 of 30, top 28 of 30, and 17 to 19 of 20 control, every survivor listed in doc/verification.rst;
- the deadlock of two STARTs against a half that the slot loaded first holds (CL-4): a START of a LOADING slot that shares a half with the other slot, loaded before it, is answered STATE while that slot has no start pending and is not running; +test=start_order and +test=limits fail on the RTL before the change and pass after (doc/verification.rst), in both revisions;
- the interface manual states that both clocks run during a reset, the clock tolerance, the register port's acknowledge edges, how old a STATUS read is, the CORE_RESET answers, the act_tready gaps between and inside slabs (between slabs after a slab whose fill writes a layer's reads refused too, runs/stream_gaps.rst; inside a slab for a source with gaps in act_tvalid too), the layer timing's reference points and the outcomes when requests meet (doc/interface.rst);
- the base revision: SIGNOFF PASS under `signoff run --release` at dce_tile, dce_bank and hadar_dce; make flat-SS and flat-FF pass, and so does every other own check of the base revision (interface, scan, scan-ports, clock, final-check, ir-share, four-state, model);
- the functional ECO on the routed bank (eco/README.md): sign-off's frozen check counts 189 cells added and none moved against 250, 19 removed, 73 resized and 604 nets rerouted (the stage's own count is 189 added, 15 removed and 478 nets routed again, then 89 cells moved from RVT to LVT for setup); dce_bank_eco SIGNOFF PASS under `--release`; its arbiter proved against a reference written from the specification by k-induction (make eco-proof), and its specification closed where the review found it silent (doc/design_review.rst, ER-1 to ER-4);
- the ECO engine (the base top and tiles with the ECO bank) on the top of release 1.0.1, its [frozen] table on that top's database: SIGNOFF PASS under `--release`; every own check of the ECO revision passes (flat, interface, scan, clock, final-check, ir-share, four-state, eco-proof), eco-synth aside;
- `make handoff`: both revisions, 24 files and a manifest each, naming 6447224 (doc/integration.rst, Hand-off);
- the engine GDS defines each cell once (flow/merge_gds.py, checked by flow/gds_cells.py where the top's GDS is built and before each hand-off manifest; make gds-cells-faults shows it failing on the old merge); drc and lvs pass on it at both engines;
- `make signoff` installs the Debian packages and the klayout module that the release run calls where they are missing (`make install-tools`), then `make tools` checks every tool that it calls, before its first stage;
- one `make -j 3 signoff` from an empty folder at commit 3232bce, on a machine without rumur: install-tools installed it, and both revisions of release 1.0.1's design were built in 2 h 29 min, SIGNOFF PASS at every level with the lock compared, every own check passing except eco-synth (open), the hand-off written (runs/release.rst, Clean run of commit 3232bce);
- CI on a fresh clone in 536 s (ea4c623) at nice 19 beside the ECO engine's sign-off, and 693 s (cecea5c) beside the top's routing.

Open (signoff/pending has each that is a miss, with its figure):
- the ECO's size (signoff/pending eco_gates, so the ECO revision is not signed off against it): its synthesis adds 52 logic gates and 26 buffers to the arbiter (78 against the requirement's 60, make eco-synth), and its patch puts three gates where the plan reserved one, so it spends 50.7 and 23.8 ps of the 100 ps kept (loop table above). Three forms were tried (runs/eco_gates.rst): masking the requests adds 51 gates, but its layout patch adds 362 or 288 cells on the routed bank, over the 250 allowed, and four gate levels to the bank's grant, so the 78-gate form stays;
- the top's hold buffers (3,906; in release 1.0, 2,564 of its 4,206 sat on scan hops between clock leaves, runs/top_hold.rst; release 1.0.1's were not broken down by class): the job that cuts them (release 1.1) is deferred;
- the arbiter is not fair within a round: a generator whose stall bit is high between its presentations can lose at every presentation until the others have used up most of their jobs. Four generators are counted from the models of two and three, not modelled, and whether result collection can stall a generator in that pattern is not known;
- the stream inputs' hold buffers (1,146 in release 1.0), since their minimum delay outside stays at zero until the chip gives a figure;
- the routed ECO (flow/route_fix.tcl) routes again only the nets that it changes, so a router violation that an earlier stage leaves stands and fails the round (12_route of release 1.0.1 left one M2 spacing violation at tile 1's west edge, which the routed hold stage's full reroute cleared);
- the start_order run's four cases repeat their LOAD lines (duplicates), not folded into a task.
