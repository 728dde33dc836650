# Hadar-DCE

Hadar-DCE is a dilated 3-D convolution engine in ASAP7 at 1.0 GHz. It
computes one 3x3x3 INT8 layer at a time, at dilation 1, 2 or 4, with 16
input and 2 or 4 output channels, over a slab of up to 2,048 voxels held in
eight activation banks. Four tiles of 32 multipliers give a peak of 128 MACs
a cycle. The engine is a top (`hadar_dce`), a bank partition (`dce_bank`)
and a tile partition (`dce_tile`) placed four times.

![hadar_dce routed, third pass](runs/hadar_dce_routed.png)

The picture is the routed top of the third pass (runs/third_pass.rst), which the clean run rebuilt unchanged:
the bank in the middle, the four tiles in the corners, and the top's own
cells and fill in the channels.

## Targets and results

The tile's figures come from the first full pass (runs/full_pass.rst), the
bank's from the second (runs/second_pass.rst) and the top's from the third
(runs/third_pass.rst): RTL 2fa3ae3, each level through the flow stages of
make to GDS, judged by `signoff run --record` with extracted parasitics at
SS, TT and FF in both modes. All three levels are signed off: dce_tile, dce_bank and hadar_dce each end in SIGNOFF PASS. One `make -j 3 signoff` from a clean checkout of commit 3731261 built every level again to the same layouts and signed each off again (runs/clean_signoff.rst). Flat timing at SS (an own check) is still open.

| target | required | measured | run |
|---|---|---|---|
| clk_core at SS, tile | 1.0 GHz, WNS >= 0 | +30.0 ps, TNS 0 (sign-off) | runs/full_pass.rst |
| clk_core at SS, bank | 1.0 GHz, WNS >= 0 | +22.8 ps, TNS 0 (sign-off) | runs/second_pass.rst |
| clk_core at SS, top | 1.0 GHz, WNS >= 0 | +2.4 ps, TNS 0 (sign-off, with the partitions' views); flat -32.0 ps across partitions (pending) | runs/third_pass.rst |
| hold at FF | no violation | tile +3.9 ps, bank +4.8 ps, top +4.6 ps (sign-off); flat +4.2 ps | runs/third_pass.rst |
| loop slack at SS, plain form | recorded | +25.5 ps generators, +26.6 ps bank address (placed) | runs/plain_loop.rst |
| loop slack at SS, restructured | at least 100 ps | routed +119.3 ps generators, +239.0 ps bank address | runs/second_pass.rst |
| sustained workload | at least 115 MACs a cycle | 118.96 (top bench), 119.04 (bank bench) | bench run test=workload |
| outline | rectangle, 1.5:1 | 351.864 x 234.360 um, 1.5014:1 | runs/first_placement.rst |
| tile utilization | 54% starting | 53.9% placed, 58.7% routed (sign-off's, macros included) | runs/full_pass.rst |
| bank utilization | 46% starting | 44.3% placed, 46.5% routed | runs/full_pass.rst |
| top channels | at most 12 um | edges 10.8 um; west 11.016 and east 10.584 um beside the bank; 11.88 um between tiles | doc/floorplan.rst, floorplan check |
| layers | partitions to M6, top to M7 with a third of M7 reserved | partitions to M6, top to M7 (sign-off's routing check); M7 reservation 33.6%, no signal in it | runs/third_pass.rst |
| SLVT share | at most 32% of cells | 0% at every routed level | flow/final_check.py |
| static IR drop | 2% a partition, 1% at the top | tile 0.762%, bank 0.66% (sign-off's, at TT power 34.0 and 79.2 mW); top: 0.76% on VDD, 0.79% on VSS (sign-off's, at TT power 219.9 mW); worst partition plus top 1.55% against 3.0% (make ir-share) | runs/third_pass.rst |
| DRC, LVS, router | clean | tile and bank: 0 router violations, DRC and LVS pass; top: 0 router violations, DRC passes (the deck on 173 of 864 windows; 88,455 markers in 15 rules that stock blocks break too, not judged) and LVS passes (wires traced to the cells' pins; ASAP7 has no LVS deck) | runs/third_pass.rst |
| clock slew, port skew | 60 ps at TT, 50 ps | tile 33.9 / 19.6 ps; bank 40.3 / 40.3 ps; top: sign-off's clocks check passes | runs/third_pass.rst |
| scan chains | every chain shifts | tile 2 x 1,666 and bank 2 x 1,707 pass on the routed netlists; top 13 chains, 20,937 scan flops across the hierarchy | tests/scan |
| cells (synthesis) | tile 24,000, bank 19,000, top 11,000 | tile 23,954, bank 22,799, top 14,117 | runs/signoff.csv, runs/first_placement.rst |

The macros have typical timing views only, so every figure on a path
through an SRAM is an estimate (doc/timing.rst gives the derates).

## Building

Required tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with pytest, and
rumur for the protocol models. The ASAP7 platform is read where the
OpenROAD flow scripts install it (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants of every level, the bank flow check, the early constraint checks and the floorplan check |
| `make -j 3 signoff` | every level from its sources to GDS (8 threads a stage), `signoff run --record` on each as soon as it is built, then the project's own checks (hours; `SIGNOFF_CORES` sets the partitions' sign-off cores, 8 by default, and `SIGNOFF_CORES_TOP` the top's, 13) |
| `make top-place` | every level through synthesis and scan-stitched detailed placement |
| `make tile-gds bank-gds`, `make tile-views bank-views` | a partition through the tree, hold repair, routing, the routed hold stage, fill and GDS; its abstract and one timing view a corner |
| `make top-gds`, `make top-fix` | the top through the same stages from the partitions' views, then its ECO on the routed block (14_fix), fill and GDS |
| `make tile-report bank-report top-report` | placed timing, congestion and a layout picture |
| `make bank-loop LOOP_STAGE=final` | the arbitration loop report (placed by default) |
| `make scan-tile scan-bank scan-top`, `make scan-tile-faults` | the scan shift simulation of every chain of a routed netlist, and its bad inputs |
| `make flat-SS flat-FF`, `make clock-LEVEL`, `make memory-LEVEL`, `make final-check-LEVEL` | flat timing across the hierarchy, clock insertion, the SRAM stages, and the SLVT, outline and M7 targets |
| `make four-state` | the four-state Icarus run after reset |
| `make model` | the Murphi models of the bank arbitration (outside CI) |

`build/` holds every generated file. A flow stage runs again when the
content of its inputs changes, not their dates, so a new checkout reuses a
build folder that it finds. `signoff run signoff/NAME.toml` judges a level;
signoff/pending lists what is still open.

## Documents

- doc/spec.rst: the specification and plan (mapping, schedule, loop, latency, partitions, clocks, resets)
- doc/interface.rst: ports, registers, streams and the outcome when requests meet
- doc/design_review.rst: the review findings, fixes and the tests that cover them
- doc/model_check.rst: the protocol models and their results
- doc/verification.rst: the testbench runs
- doc/timing.rst, doc/floorplan.rst: constraints, budgets, derates, outlines and power grid

## Status (figures: RTL 2fa3ae3; flow 54528f2 for the tile, 4c4492b for the bank, ccf3041 for the top; all three built again equal and signed off by make signoff at commit 3731261)

RTL freeze: the RTL of commit 2fa3ae3 is frozen (doc/spec.rst, "RTL
freeze"); a later change to rtl/ names the report, review finding or
failing test that calls for it.

Closed:
- the specification, interface manual, review table, Murphi models and the reference model;
- the full-size RTL of all three levels; the top bench's eleven runs and the bank bench's twelve pass, and all three levels pass their mutant and coverage bars (bank 30 of 30, top 27 of 30, tile 26 of 30; lines and branches 99.8% or more);
- dce_tile routed to GDS and signed off (SIGNOFF PASS): setup +30.0 ps, hold +3.9 ps;
- dce_bank routed to GDS and signed off (SIGNOFF PASS, 27 checks): setup +22.8 ps, hold +4.8 ps, port skew 40.3 ps after the port balance of its tree (flow/port_balance.tcl);
- hadar_dce routed to GDS and signed off (SIGNOFF PASS, 29 checks, runs/third_pass.rst): setup +2.4 ps, hold +4.6 ps, clocks, electrical, crossings, rtl, DRC and LVS pass; IR 0.79%, and the IR share (worst partition plus top) 1.55% against 3.0%;
- the arbitration loop keeps 119.3 ps at the generators and 239.0 ps at the bank address registers after routing (DR-6);
- the scan shift simulation passes on all three routed levels (the top's 13 chains through the partitions' netlists), and fails on each of its bad inputs; the four-state run passes;
- flat timing at FF passes (hold +4.2 ps, +11.0 ps across partitions);
- `make -j 3 signoff` from a clean checkout of commit 3731261 ran every level to GDS and every check in every mode: each level came out byte-equal to the layouts above (GDS equal by strmcmp, SPEF but for its date), all three sign-off runs ended in SIGNOFF PASS with the same figures, and every own check passed but flat timing at SS (5 h 46 min) (runs/clean_signoff.rst);

Open (signoff/pending has each with its figure):
- flat timing at SS: -32.0 ps across partitions, on the top's scan_in[0] into u_tile0's first chain register and -20.1 ps on the core reset into u_tile0's weight clock gate enable, paths that the top's sign-off with the tile's views reads as met. The views are optimistic at partition inputs: their constraints are written for an ideal edge at the pin while the top delivers 90 to 110 ps, and write_timing_model leaves out the derates (`make probe-view-slew`, doc/timing.rst, Views and flat timing);
- the locked limits give planned sizes of 48,000 (tile), 38,000 (bank) and 22,000 (top) cells, twice the requirements' estimates of 24,000, 19,000 and 11,000;
- the top bench's gate-level runs (sign-off's gatesim) need the top's built netlists and have not been repeated with the interface drives of fbb9580; on the RTL its runs, coverage and mutant scores are unchanged (`signoff run signoff/hadar_dce.toml --only lock,design,bench,coverage,mutants`);
- the top's rtl check rests 16 of 14,162 compare points on random cycles behind its [[retimed]] entry, and 6 of them (u_bank/round_class[5] and [11], res_tlast, u_result.queue_count among them) never changed in those cycles, so sign-off compared them only at their start states.

Found and fixed in the third pass: the top's reset-to-clock-gate setup (hold repair at FF alone on the routed block; the routed stage now reads SS too), its clock slew (leaves cut at 40 um), its data slew on long channel wires (repeaters on wires over 100 um), its last hold and setup misses (the 14_fix ECO, which routes only what it changes), and its rtl check ([[retimed]] for the registers that synthesis folds to constants).
