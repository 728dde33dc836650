# Hadar-DCE

Hadar-DCE is a dilated 3-D convolution engine in ASAP7 at 1.0 GHz. It
computes one 3x3x3 INT8 layer at a time, at dilation 1, 2 or 4, with 16
input and 2 or 4 output channels, over a slab of up to 2,048 voxels held in
eight activation banks. Four tiles of 32 multipliers give a peak of 128 MACs
a cycle. The engine is a top (`hadar_dce`), a bank partition (`dce_bank`)
and a tile partition (`dce_tile`) placed four times.

![the routed engine of the fifth pass](runs/hadar_dce_engine.png)

The picture is the routed engine of the fifth pass (the RTL of CL-3, run 16
in runs/closure.rst), drawn from the top's GDS with each partition's layout
in place by `make picture-engine`: the bank's eight SRAMs in blue in the
middle, each tile's RAM (red) and register files (purple) at the outer edge,
the partitions' wiring in pale blue and the top's in amber in the channels.

## Releases

| version | commit | signed off by | what changed |
|---|---|---|---|
| 1.0 | af29e3e | `make -j 3 signoff` on a fresh clone of af29e3e with an empty build folder, 4 h 01 min, SIGNOFF PASS under `--release` at every level of both revisions (runs/release.rst) | the base and ECO revisions to GDS with their hand-off |
| 1.1 | not marked | no clean run yet; the top of its flow fails sign-off (Status) | the top's chains by clock leaf with lockup latches, the reset copies' gates beside them, one routed ECO round (runs/top_hold.rst); the engine GDS with each cell defined once; the tool check ahead of the release run; corrected figures in this README |

Release 1.0 is built again from its own commit: check out af29e3e into an
empty folder, install rumur (that commit has no tool check), and run
`make -j 3 signoff`. Commits after it leave its RTL, bench, constraints and
partition flows as they were.

## Targets and results

The figures come from the release run of release 1.0, `make -j 3 signoff` on
a fresh clone of commit af29e3e with an empty build folder
(runs/release.rst), unless a row names another run. It rebuilt every level of
both revisions from the RTL of CL-3 (the partitions' RTL is that of 2fa3ae3)
and reproduced the layouts first made in the partitions' passes and the top's
fifth pass (run 16, runs/closure.rst). `signoff run --release` judged each
level with extracted parasitics at SS, TT and FF in both modes: SIGNOFF PASS
on dce_tile (29 checks), dce_bank (29), hadar_dce (30), dce_bank_eco (30)
and hadar_dce_eco (31). make exited 0, and every own check passed, except
eco-synth, the ECO's gate count, which is open.

### Base revision

| target | required | measured | run |
|---|---|---|---|
| clk_core at SS | 1.0 GHz, WNS >= 0 | tile +30.0 ps, bank +22.8 ps, top +12.2 ps (shift +27.8 ps), TNS 0 at every level (sign-off) | release run |
| flat timing at SS | WNS >= 0 | +12.2 ps, across partitions +42.2 ps; hold +19.1 ps (make flat-SS) | release run |
| hold at FF | no violation | tile +3.9 ps, bank +4.8 ps, top +1.7 ps (sign-off); flat +1.7 ps, no hold path across partitions among the 2,000 worst (make flat-FF) | release run |
| loop slack at SS, restructured | at least 100 ps | routed +119.3 ps generators, +239.0 ps bank address (table below) | eco/README.md |
| sustained workload | at least 115 MACs a cycle | 118.96 (top bench), 119.04 (bank bench) | release run, bench test=workload |
| outline | rectangle, 1.5:1 | 351.864 x 234.360 um, 1.5014:1 | release run, make final-check-top |
| tile utilization | 54% starting | 53.9% placed, 58.7% routed (sign-off's, macros included) | runs/full_pass.rst |
| bank utilization | 46% starting | 44.3% placed, 46.5% routed | runs/full_pass.rst |
| top channels | at most 12 um | edges 10.8 um; west 11.016 and east 10.584 um beside the bank; 11.88 um between tiles | doc/floorplan.rst, floorplan check |
| layers | partitions to M6, top to M7 with a third of M7 reserved | partitions to M6, top to M7 (sign-off's routing check); M7 reservation 33.6%, no signal in it (make final-check-top) | release run |
| SLVT share | at most 32% of cells | 0% at every routed level | release run, make final-check-LEVEL |
| static IR drop | 2% a partition, 1% at the top | tile 0.762%, bank 0.66%, top 0.79% (sign-off's, at TT power 34.0, 79.2 and 220.6 mW); worst partition plus top 1.55% against 3.0% (make ir-share) | release run |
| DRC, LVS, router | clean | 0 router violations at every level; drc and lvs pass at every level (at the top the deck on 173 of 864 windows, 90,940 markers in 16 rules that stock blocks break too, not judged; lvs traces wires to the cells' pins, since ASAP7 has no LVS deck) | release run |
| clock slew, port skew | 60 ps at TT, 50 ps | tile 33.9 / 19.6 ps, bank 40.3 / 40.3 ps; top 50.5 ps of slew, its port skew check passes | release run |
| scan chains | every chain shifts | tile 2 x 1,666 and bank 2 x 1,707 on the routed netlists; top 13 chains, 21,057 scan flops across the hierarchy, 2,149 shift cycles | release run, make scan-LEVEL |
| die area (goal from RTL freeze) | tile 9,000, bank 32,200, engine 82,500 um2 | tile 8,960.1, bank 32,123.4, engine 82,462.8 um2 (sign-off, goals pass) | release run |
| cells | about 126,000 placed (tile 24,000, bank 19,000, top 11,000) | synthesized: tile 23,954, bank 22,799, top 14,420; placed: tile 26,697, bank 25,504, top 23,286, engine 155,578; sign-off's logic cells across the levels 126,108 | release run |
| make signoff | about six hours | 4 h 01 min from a clean checkout of af29e3e (both revisions, make exited 0), with scratch runs beside it for its first 80 minutes; 3 h 24 min for the first release run on an idle machine | runs/release.rst |
| CI | about 20 minutes | 469 s on a fresh clone of 31f8e40 with an empty HOME on an idle machine; 559 s (0d52ed0) at nice 10 beside the release run | .ci/run |

### ECO revision

The ECO revision is the base top and tiles with the ECO bank (eco/README.md).

| target | required | measured | run |
|---|---|---|---|
| clk_core at SS | 1.0 GHz, WNS >= 0 | ECO bank +15.0 ps, ECO engine +12.2 ps (shift +27.8 ps), TNS 0 (sign-off) | release run |
| flat timing at SS | WNS >= 0 | +12.2 ps, across partitions +42.2 ps; hold +19.1 ps (make eco-flat-SS) | release run |
| hold at FF | no violation | ECO bank +4.2 ps, ECO engine +1.7 ps (sign-off); flat +1.7 ps, no hold path across partitions among the 2,000 worst (make eco-flat-FF) | release run |
| cells added or moved | at most 250 | 189 added, 0 moved, 19 removed, 73 resized, 604 nets rerouted (sign-off's frozen check on the routed ECO bank against the base; the eco_cells goal passes) | release run |
| gates added to the arbitration loop | under 60 | 78 at the arbiter (52 logic gates and 26 buffers, with 10 flops) and 175 across the bank (129 logic gates and 46 buffers), both from make eco-synth; open after three forms (the two others over the 250 cells on the routed bank) | eco/README.md, runs/eco_gates.rst |
| loop slack at SS after the ECO | within the 100 ps kept | generators +68.6 ps, bank address +215.2 ps routed, 50.7 and 23.8 ps spent | eco/README.md |
| sustained workload | at least 115 MACs a cycle | 119.04 (bank bench), 118.96 (top bench on the ECO RTL) | release run |
| equivalence | final netlist equal to the patched RTL | equiv and rtl pass at the ECO bank and the ECO engine | release run |
| new flops | on existing clock leaves and scan chains | 10 flops on arbiter leaves (frozen check with an except for each); the bank's chains 1,713 and 1,707, shifted in the engine's 13 chains (21,063 scan flops) | release run, make eco-scan-top |
| static IR drop | as the base | ECO bank 0.66%, ECO engine 0.79%, worst partition plus top 1.55% against 3.0% (make eco-ir-share) | release run |
| SLVT share | at most 32% | 0 of 25,666 cells in the ECO bank | release run, make eco-final-check |
| DRC, LVS | clean | pass at the ECO bank and the ECO engine (91,099 stock markers at the engine, not judged) | release run |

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

In the release run the engine as placed holds 155,578 standard cells against
the estimate of about 126,000, and sign-off's logic-cell count, which leaves
out the flow's hold buffers, repeaters, clock cells and ties, is 126,108
across the levels. The tile meets its estimate. The bank (22,799 synthesized against 19,000) and the
top (14,420 at this RTL against 11,000) need more for their 128-bit crossbar and fill queue and
their result FIFOs, and their planned sizes in doc/spec.rst (Size) are the
synthesized counts. The cells figure in each locked limits file is a ceiling
at twice the estimate, since synthesis settings alone can move a count by
half, and sign-off's size check allows 1.5 times the synthesized count; the
estimates themselves are judged in this table.

### Release 1.1 targets (in progress)

The figures of release 1.1's flow come from the third run of the top
(runs/top_hold.rst): the top built by the flow of commit 106ba4a on partitions
built from release 1.0's flows, its engine and ECO engine judged by
`make signoff-hadar_dce signoff-hadar_dce_eco` (`signoff run --release`) and
its own checks run one by one in the same build folder. It is not a clean
run: release 1.1 is marked by one, which has not been made yet.

| target | required | release 1.0 | release 1.1's flow (third run) |
|---|---|---|---|
| hold buffers at the top | at most 2,103 (half of 4,206) | 4,206 (make cells-top) | 1,716 (make cells-top): 1,086 on stream inputs, 504 between top registers, 109 on register port inputs, 11 from partition pins, 6 on scan ports, none on scan hops (make hold-classes-top) |
| top setup WNS at SS | at least +12.2 ps (shift at least +27.8 ps) | +12.2 ps, shift +27.8 ps (sign-off) | +18.8 ps in the functional mode (met), +21.1 ps in the shift mode (missed by 6.7 ps, on the register port's shadow registers into command_voxels, a bounded crossing) (sign-off) |
| top hold WNS at FF | at least 0 | +1.7 ps (sign-off) | +1.7 ps (sign-off, act_extent[12] to fill_extent[12]) |
| every level of both revisions | SIGNOFF PASS | pass | hadar_dce and hadar_dce_eco SIGNOFF FAIL: crossings (a lockup latch after three synchronizer first stages), clocks (63.1 ps of slew at TT against 60 on the clk_cfg leaf net5440), levels and record (no partition run in the same build folder when the top's ran; timed endpoints moved with the latches); the frozen check of the ECO engine passes on the new top; dce_tile, dce_bank and dce_bank_eco SIGNOFF PASS in the same build folder (tile +30.0 ps / +3.9 ps, bank +22.8 / +4.8, ECO bank as released), their layouts those of release 1.0; with those runs beside it, the top's levels check passes and its power reads 220.57 mW |
| flat-SS, flat-FF | pass | pass | flat-SS pass (setup +21.1 ps, across partitions +35.6 ps; hold +16.1 ps), flat-FF pass (hold +1.7 ps, no hold path across partitions among the 2,000 worst); eco-flat-SS and eco-flat-FF pass (setup +15.0 ps, across partitions +35.6 ps; hold +1.7 ps) |
| engine GDS | each cell defined once | INVx1_ASAP7_75t_R 153 shapes (library 51), 187 structures, 165,722,900 bytes | each library cell as the platform draws it (make's check at the top's GDS and each hand-off); 189 structures, 164,031,262 bytes (base), 164,443,242 bytes (ECO engine) |

The job's figures before and after, on the routed top:

| figure | release 1.0 | release 1.1's flow (third run) |
|---|---|---|
| placed cells | 23,286 | 21,335 |
| synthesized logic still placed | 13,611 | 13,611 |
| hold buffers | 4,206 | 1,716 |
| repair buffers and repeaters | 3,395: 1,308 from timing-driven global placement, 1,563 long-wire, 501 slew and load, 23 setup | 3,390: 1,309, 1,567, 498, 16 |
| clock cells with dummy loads | 1,706 | 1,701 |
| scan lockup latches | 0 | 549 |
| port and scan port buffers | 366 | 366 |
| placed logic area, of which hold buffers | 3,566.7 um2, 306.6 um2 | 3,506.8 um2, 125.1 um2 |
| channels' rows used (11,913.4 um2) | 30.9% | 30.4% |
| clk_core insertion at the flops (make clock-top) | 411.0 to 853.8 ps, mean 700.1, spread 442.7 | 412.7 to 846.6 ps, mean 703.7, spread 434.0; the latches 658.2 to 893.9 ps |
| engine power at TT, workload activity (sign-off) | 220.6 mW (release run) | 220.57 mW (`signoff run --only power,levels` beside the partitions' runs; the top's own cells 5.53 mW, the same as release 1.0's to 0.01 mW) |

The repair buffers did not fall: 1,309 are kept by timing-driven global
placement, and the routed ECO's repair of the partitions' 150 ps input edge
adds about 900 in both (runs/top_hold.rst).

## Building

Required tools are listed below. `make tools` checks each one that the
release run calls, and `make signoff` runs it first, so a missing tool stops
the run at once with its name. The ASAP7 platform is read where the OpenROAD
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
| `make tools` | every tool that the release run calls, failing with the name of one that is missing (`make tools-negative` shows it failing) |
| `make ci` | the test command: model tests, bench, coverage and mutants of every level, the bank flow check, the early constraint checks and the floorplan check, in three lanes side by side (10 threads) |
| `make -j 3 signoff` | the release run: both revisions from their sources to GDS with their hand-off (8 threads a stage), `signoff run --release` on each of the five configurations as soon as what it reads is built (the two engines side by side), then the project's own checks on both revisions in four lanes (4 h 01 min from a clean checkout, runs/release.rst; `SIGNOFF_CORES` sets the partitions' sign-off cores, 8 by default, and `SIGNOFF_CORES_TOP` each engine's, 7; `SIGNOFF_MODE=--record` writes the figures to runs/signoff.csv instead) |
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

## Status (figures: the release run of commit af29e3e, runs/release.rst, unless an item names another run)

Release 1.0 is commit af29e3e. Its clean `make -j 3 signoff` built both
revisions to GDS with their hand-off and ended in SIGNOFF PASS at every level
of both. The base revision is signed off. The ECO revision is signed off by
the command, but not against the requirement of under 60 gates added to the
arbitration loop, which is open (eco_gates below).

Release 1.1 is in progress and not marked. Its flow stitches the top's chains
again by clock leaf once the tree is built, with a lockup latch on each hop
between leaves, and puts each unit's reset copy with its inverters and
buffers at the centre of its loads (runs/top_hold.rst, third run). On the
top of that flow, built in a working build folder on partitions from release
1.0's flows, the top holds 1,716 hold buffers against release 1.0's 4,206,
sign-off reads +18.8 ps of setup at SS in the functional mode and +21.1 ps in
shift (release 1.0: +12.2 and +27.8 ps), and +1.7 ps of hold at FF, and
make flat-SS and flat-FF pass; but sign-off fails on that top in crossings
and clocks, both from the lockup latches, and the shift mode misses release
1.0's figure by 6.7 ps (Open, below). The flow at the head of this branch
mends the crossings and the clock slew and aims the last setup step at 30 ps,
and has not been run to the end. No clean run of release 1.1 has been made, so
nothing after af29e3e is signed off. The partitions' flows, the RTL, the
bench and the constraints are those of release 1.0.

RTL freeze: declared at commit 2fa3ae3; three changes followed, each for a
report on a routed layout (doc/spec.rst, "RTL freeze"; doc/design_review.rst,
CL-1 to CL-3). The tile and the bank are unchanged by all three.

Closed:
- the specification, interface manual, review table, Murphi models and the reference model; the read wait is bounded by the round, at most 13,825 refusals in the base revision and 19,010 with the ECO at N = 256 (doc/spec.rst, Read wait), which make model checks with job ends at two and three generators (doc/model_check.rst);
- the full-size RTL of all three levels; the top bench's eleven runs pass (15 of 15 items) and drive every input from the interface; the bank bench's twelve runs pass; mutants in the release run: tile 26 of 30, bank 30 of 30, top 28 of 30, and 17 to 19 of 20 control, every survivor listed in doc/verification.rst;
- the base revision from a clean checkout (the release run of af29e3e, 4 h 01 min, make exit 0): SIGNOFF PASS under `signoff run --release` at dce_tile, dce_bank and hadar_dce; make flat-SS and flat-FF pass, and so do every other own check of the base revision (interface, scan, scan-ports, clock, final-check, ir-share, four-state, model);
- the functional ECO on the routed bank (eco/README.md): sign-off's frozen check counts 189 cells added and none moved against 250, 19 removed, 73 resized and 604 nets rerouted (the stage's own count is 189 added, 15 removed and 478 nets routed again, then 89 cells moved from RVT to LVT for setup); dce_bank_eco SIGNOFF PASS under `--release` (30 checks); its arbiter proved against a reference written from the specification by k-induction (make eco-proof), and its specification closed where the review found it silent (doc/design_review.rst, ER-1 to ER-4);
- the ECO engine (the base top and tiles with the ECO bank): SIGNOFF PASS under `--release` (31 checks) in the release run; every own check of the ECO revision passes there (flat, interface, scan, clock, final-check, ir-share, four-state, eco-proof), eco-synth aside; make eco-proof also passes at 07bdf2e with bank_enable compared;
- `make handoff`: both revisions built in the release run, 24 files and a manifest each (doc/integration.rst, Hand-off);
- CI on a fresh clone in 469 s (31f8e40) on an idle machine, in 559 s (0d52ed0) at nice 10 beside the release run, and in 1,769 s (23af8fc, with the routing-violation count's faults) at nice 10 beside three sign-off runs and a top flow;
- the engine GDS defines each cell once (flow/merge_gds.py): on release 1.0's top DEF it draws exactly what the old merge drew, INVx1_ASAP7_75t_R with 51 shapes where the old merge gave 153, and flow/gds_cells.py, run where the top's GDS is built and before each hand-off manifest, fails on the old merge (make gds-cells-faults); on the third run's top (189 structures) sign-off's drc (173 of 864 windows, 91,631 stock markers not judged) and lvs pass for both engines;
- `make tools` checks every tool that the release run calls before its first stage.

Open (signoff/pending has each that is a miss, with its figure):
- the ECO's size (signoff/pending eco_gates, so the ECO revision is not signed off against it): its synthesis adds 52 logic gates and 26 buffers to the arbiter (78 against the requirement's 60, make eco-synth), and its patch puts three gates where the plan reserved one, so it spends 50.7 and 23.8 ps of the 100 ps kept (loop table above). Three forms were tried (runs/eco_gates.rst): masking the requests adds 51 gates, but its layout patch adds 362 or 288 cells on the routed bank, over the 250 allowed, and four gate levels to the bank's grant, so the 78-gate form stays;
- the top of release 1.1's flow (runs/top_hold.rst, third run; signoff/pending hadar_dce:crossings, :clocks, :record and the same for hadar_dce_eco): its hold buffers (1,716) meet the job's target, but sign-off fails it on three synchronizer first stages that feed a lockup latch (crossings; mended in flow/scan_restitch.tcl at 20fe498, not yet routed), on 63.1 ps of clock slew at TT against 60 at the clk_cfg leaf net5440, which a CTS repeater drives from 30 um away and which also clocks a latch (clocks; the routed ECO (flow/route_fix.tcl) now sizes up the driver of a clock net over 60 ps at SS, which on the third run's routed top takes net5440 to 58.0 ps at SS, not yet run through a routed round), and on levels and record: levels passes once the partitions' runs stand beside the top's (checked with `--only power,levels`), and record needs a new runs/signoff.csv once the top passes, since the latches add 1,098 timed endpoints. Its shift-mode setup (+21.1 ps) misses release 1.0's +27.8 ps; the flow now aims the threshold-voltage step at 30 ps. The repair buffers (3,390 against 3,395) did not fall;
- the arbiter is not fair within a round: a generator whose stall bit is high between its presentations can lose at every presentation until the others have used up most of their jobs. Four generators are counted from the models of two and three, not modelled, and whether result collection can stall a generator in that pattern is not known;
- the top's register-to-register hold buffers (370 in release 1.0, 504 in the third run) and the stream inputs' (1,146, and 1,086), which the chains' order does not touch; the inputs' minimum delay stays at zero until the chip gives a figure.
