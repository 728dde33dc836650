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

## Targets and results

The partitions' figures come from the layouts of RTL 2fa3ae3 (the tile's
first full pass, runs/full_pass.rst, and the bank's second,
runs/second_pass.rst), signed off again with the outline goals in the
closure pass (runs/closure.rst); the ECO bank's from its stage on that bank
(eco/README.md). The top's figures come from its fifth pass at the RTL of
CL-3 (runs/closure.rst, run 16), built by make at commit 6af36f5. Each level
was judged by `signoff run --record` with extracted parasitics at SS, TT and
FF in both modes. Every level ends in SIGNOFF PASS: the tile, the bank, the top (29 checks) and the ECO bank. The tile was signed off again at this RTL (its bench is
the top's), with the same figures.

| target | required | measured | run |
|---|---|---|---|
| clk_core at SS, tile | 1.0 GHz, WNS >= 0 | +30.0 ps, TNS 0 (sign-off) | runs/full_pass.rst |
| clk_core at SS, bank | 1.0 GHz, WNS >= 0 | +22.8 ps, TNS 0 (sign-off) | runs/second_pass.rst |
| clk_core at SS, top | 1.0 GHz, WNS >= 0 | fifth pass: +12.2 ps, TNS 0 (sign-off); flat +12.2 ps, across partitions +42.2 ps (make flat-SS) | runs/closure.rst, run 16 |
| hold at FF | no violation | tile +3.9 ps, bank +4.8 ps, top +1.7 ps (sign-off, fifth pass); flat +1.7 ps (make flat-FF) | runs/full_pass.rst, runs/second_pass.rst, runs/closure.rst |
| loop slack at SS, plain form | recorded | +25.5 ps generators, +26.6 ps bank address (placed) | runs/plain_loop.rst |
| loop slack at SS, restructured | at least 100 ps | routed +119.3 ps generators, +239.0 ps bank address | runs/second_pass.rst |
| sustained workload | at least 115 MACs a cycle | 118.96 (top bench), 119.04 (bank bench) | bench run test=workload |
| outline | rectangle, 1.5:1 | 351.864 x 234.360 um, 1.5014:1 | runs/first_placement.rst |
| tile utilization | 54% starting | 53.9% placed, 58.7% routed (sign-off's, macros included) | runs/full_pass.rst |
| bank utilization | 46% starting | 44.3% placed, 46.5% routed | runs/full_pass.rst |
| top channels | at most 12 um | edges 10.8 um; west 11.016 and east 10.584 um beside the bank; 11.88 um between tiles | doc/floorplan.rst, floorplan check |
| layers | partitions to M6, top to M7 with a third of M7 reserved | partitions to M6, top to M7 (sign-off's routing check); M7 reservation 33.6%, no signal in it | runs/third_pass.rst |
| SLVT share | at most 32% of cells | 0% at every routed level | flow/final_check.py |
| static IR drop | 2% a partition, 1% at the top | tile 0.762%, bank 0.66% (sign-off's, at TT power 34.0 and 79.2 mW); top (fifth pass): 0.76% on VDD, 0.79% on VSS (sign-off's, at TT power 220.6 mW); worst partition plus top 1.55% against 3.0% (make ir-share) | runs/closure.rst |
| DRC, LVS, router | clean | tile and bank: 0 router violations, DRC and LVS pass; top (fifth pass): 0 router violations, DRC passes (the deck on 173 of 864 windows; 90,940 markers in 16 rules that stock blocks break too, not judged) and LVS passes (wires traced to the cells' pins; ASAP7 has no LVS deck) | runs/closure.rst |
| clock slew, port skew | 60 ps at TT, 50 ps | tile 33.9 / 19.6 ps; bank 40.3 / 40.3 ps; top: sign-off's clocks check passes | runs/third_pass.rst |
| scan chains | every chain shifts | tile 2 x 1,666 and bank 2 x 1,707 pass on the routed netlists; top 13 chains, 21,057 scan flops across the hierarchy (fifth pass: make scan-top passes) | tests/scan |
| die area (goal from RTL freeze) | tile 9,000, bank 32,200, engine 82,500 um2 | tile 8,960.1 and bank 32,123 um2 (sign-off, goals pass); engine 82,463 um2 (third pass) | runs/closure.rst |
| cells | about 126,000 placed (tile 24,000, bank 19,000, top 11,000) | synthesized: tile 23,954, bank 22,799, top 14,420; placed: tile 26,697, bank 25,504, top 23,286 (fifth pass), engine 155,578 | make cells-LEVEL, doc/spec.rst (Size) |
| CI | about 20 minutes | 672 s on a fresh clone of 2394f72; 1,509 s on one of 6af36f5 with the top's sign-off running beside it | .ci/run |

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

The engine as placed holds 155,529 standard cells against the estimate of
about 126,000. Sign-off's logic-cell count, which leaves out the flow's hold
buffers, repeaters, clock cells and ties, was 125,799 on the third pass. The
tile meets its estimate. The bank (22,799 synthesized against 19,000) and the
top (14,420 at this RTL against 11,000) need more for their 128-bit crossbar and fill queue and
their result FIFOs, and their planned sizes in doc/spec.rst (Size) are the
synthesized counts. The cells figure in each locked limits file is a ceiling
at twice the estimate, since synthesis settings alone can move a count by
half, and sign-off's size check allows 1.5 times the synthesized count; the
estimates themselves are judged in this table.

## Building

Required tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with pytest, and
rumur for the protocol models. The ASAP7 platform is read where the
OpenROAD flow scripts install it (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants of every level, the bank flow check, the early constraint checks and the floorplan check, in three lanes side by side (10 threads) |
| `make -j 3 signoff` | the release run: both revisions from their sources to GDS with their hand-off (8 threads a stage), `signoff run --release` on each of the five configurations as soon as what it reads is built (the two engines side by side), then the project's own checks on both revisions in four lanes (about seven hours; `SIGNOFF_CORES` sets the partitions' sign-off cores, 8 by default, and `SIGNOFF_CORES_TOP` each engine's, 7; `SIGNOFF_MODE=--record` writes the figures to runs/signoff.csv instead) |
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

## Status (figures: the partitions' layouts of RTL 2fa3ae3, signed off again in the closure pass; the top's fifth pass, made by make at commit 6af36f5 from this RTL; the ECO bank at commit 51baac1)

RTL freeze: declared at commit 2fa3ae3; three changes followed, each for a
report on a routed layout (doc/spec.rst, "RTL freeze"; doc/design_review.rst,
CL-1 to CL-3). The tile and the bank are unchanged by all three.

Closed:
- the specification, interface manual, review table, Murphi models and the reference model;
- the full-size RTL of all three levels; the top bench's eleven runs pass at this RTL (15 of 15 items) and drive every input from the interface; the bank bench's twelve runs pass; the top's mutants at this RTL: 28 of 30 and 17 of 20 control, every survivor listed in doc/verification.rst;
- dce_tile and dce_bank routed to GDS and signed off with the outline goals (SIGNOFF PASS, 28 checks each): tile setup +30.0 ps, hold +3.9 ps, 8,960.1 um2; bank setup +22.8 ps, hold +4.8 ps, 32,123 um2; the tile signed off again at the RTL of CL-3, since its bench is the top's (SIGNOFF PASS, 28 checks, the same figures);
- the top at the RTL of CL-3 (fifth pass, run 16, runs/closure.rst): SIGNOFF PASS, 29 checks; setup +12.2 ps at SS and hold +1.7 ps at FF, 0 router violations, 3,877 hold buffers placed at the hold stage. The tiles' field registers are clocked 60 ps late on purpose, the routed top's last misses were mended by ten delay buffers on nine clock leaves and three cells moved from RVT to LVT, and the top's global-route repair routes every net again in each round (flow/top_clock.tcl, flow/route_fix.tcl, flow/eco_timing.tcl, flow/global_route.tcl);
- flat timing on that layout: make flat-SS passes (setup +12.2 ps, hold +19.1 ps; across partitions +42.2 and +31.6 ps) and make flat-FF passes (hold +1.7 ps, no hold path across partitions among the 2,000 worst); make interface-SS and interface-FF pass, the views reading 17.3 to 30.5 ps (SS setup) and 3.2 to 5.8 ps (FF hold) below flat timing at the 20 worst pins (runs/interface_SS.txt, runs/interface_FF.txt), and no partition input sees an edge over the views' 150 ps (134.3 ps at SS); make scan-top, scan-ports, scan-ports-faults, clock-top, final-check-top, four-state and ir-share pass on it;
- the functional ECO on the routed bank (eco/README.md): 189 cells added and none moved against 250, 478 nets routed again, 89 cells moved from RVT to LVT for setup; dce_bank_eco SIGNOFF PASS, 29 checks (setup +15.0 ps, hold +4.2 ps); its arbiter proved against a reference written from the specification by k-induction (make eco-proof, in CI), and its specification closed where the review found it silent (doc/design_review.rst, ER-1 to ER-4);
- the top bench on the ECO engine's RTL: 15 of 15 items (make eco-function);
- `make handoff` and doc/integration.rst (the base part exercised on copies of the partitions and of the third pass's top);
- CI on a fresh clone in 672 s (2394f72), with the ECO proof (about 10 s) added; 1,509 s on a fresh clone of 6af36f5 beside the top's sign-off.

Open (signoff/pending has each with its figure):
- the ECO engine: signoff/hadar_dce_eco.toml was not run on the top of the fifth pass, so the ECO revision is not signed off at the engine level (the ECO bank is); its hand-off is not built at this layout either;
- the read wait is bounded by the round and not within it: a generator whose stall bit is high between its presentations can lose every time until the others have used up most of their jobs, at most 13,825 refusals in the base revision and 19,010 with the ECO at N = 256 (doc/spec.rst, Read wait). The model reaches the bound with two and three generators, four are counted from them, and whether result collection can stall a generator in that pattern is not known;
- the top's hold buffers: 3,877 at the fifth pass's hold stage (4,188 on the fourth pass's top), most on scan hops between registers on different clock taps and on stream inputs with a zero minimum delay. Ordering the chains by tap would remove an estimated 1,300, not yet built;
- the ECO: its synthesis adds 52 logic gates and 26 buffers to the arbiter (78 against the requirement's 60, make eco-synth); its patch puts three gates where the plan reserved one, and its routed loop slack at SS is +68.6 ps at the generators and +215.2 ps at the bank address registers against the base's routed +119.3 and +239.0 ps, so it spends 50.7 and 23.8 ps of the 100 ps kept (eco/README.md);
- release 1.0: no clean `make signoff` of both revisions and no `signoff run --release` has been made at this RTL;
- the top's GDS holds each standard cell's shapes two or three times, since the merge keeps the platform's and both partitions' copies of each cell.
