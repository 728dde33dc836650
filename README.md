# Hadar-DCE

Hadar-DCE is a dilated 3-D convolution engine in ASAP7 at 1.0 GHz. It
computes one 3x3x3 INT8 layer at a time, at dilation 1, 2 or 4, with 16
input and 2 or 4 output channels, over a slab of up to 2,048 voxels held in
eight activation banks. Four tiles of 32 multipliers give a peak of 128 MACs
a cycle. The engine is a top (`hadar_dce`), a bank partition (`dce_bank`)
and a tile partition (`dce_tile`) placed four times.

![hadar_dce placed, first placement run](runs/hadar_dce_place.png)

The picture is the top after detailed placement (runs/first_placement.rst):
the bank in the middle, the four tiles in the corners, and the top's own
cells in the channels.

## Targets and results

The partitions' figures come from the first full pass (runs/full_pass.rst):
RTL 2fa3ae3, each partition through the flow stages of make to GDS with the
routed hold stage, judged by `signoff run --record` with extracted
parasitics at SS, TT and FF in both modes. The top's figures are from its
clock-tree rehearsals (runs/top_clock_tree.rst) and its run through the
flow; it is not yet routed to GDS or judged. The design is **not signed
off**.

| target | required | measured | run |
|---|---|---|---|
| clk_core at SS, tile | 1.0 GHz, WNS >= 0 | +30.0 ps, TNS 0 (sign-off) | runs/full_pass.rst |
| clk_core at SS, bank | 1.0 GHz, WNS >= 0 | +38.3 ps, TNS 0 (sign-off) | runs/full_pass.rst |
| clk_core at SS, top | 1.0 GHz, WNS >= 0 | -67.0 ps after global routing (flow estimate, the partitions by their final views) | runs/full_pass.rst |
| hold at FF | no violation | tile +3.9 ps, bank +4.7 ps (sign-off); top -38.5 ps after hold repair (flow estimate) | runs/full_pass.rst |
| loop slack at SS, plain form | recorded | +25.5 ps generators, +26.6 ps bank address (placed) | runs/plain_loop.rst |
| loop slack at SS, restructured | at least 100 ps | routed +120.5 ps generators, +216.1 ps bank address | runs/full_pass.rst |
| sustained workload | at least 115 MACs a cycle | 118.96 (top bench), 119.04 (bank bench) | bench run test=workload |
| outline | rectangle, 1.5:1 | 351.864 x 234.360 um, 1.5014:1 | runs/first_placement.rst |
| tile utilization | 54% starting | 53.9% placed, 58.7% routed (sign-off's, macros included) | runs/full_pass.rst |
| bank utilization | 46% starting | 44.3% placed, 46.5% routed | runs/full_pass.rst |
| top channels | at most 12 um | edges 10.8 um; west 11.016 and east 10.584 um beside the bank; 11.88 um between tiles | doc/floorplan.rst, floorplan check |
| layers | partitions to M6, top to M7 with a third of M7 reserved | partitions routed to M6 (sign-off's routing check); top not yet routed | runs/full_pass.rst |
| SLVT share | at most 32% of cells | 0% in both routed partitions | flow/final_check.py |
| static IR drop | 2% a partition, 1% at the top | tile 0.762%, bank 0.66% (sign-off's, at TT power 34.0 and 79.1 mW); top not run | runs/full_pass.rst |
| DRC, LVS, router | clean | tile and bank: 0 router violations, DRC and LVS pass | runs/full_pass.rst |
| clock slew, port skew | 60 ps at TT, 50 ps | tile 33.9 / 19.6 ps; bank 36.7 / 63.3 ps (port skew over: pending) | runs/full_pass.rst |
| scan chains | every chain shifts | tile 2 x 1,666 and bank 2 x 1,707 pass on the routed netlists | tests/scan |
| cells (synthesis) | tile 24,000, bank 19,000, top 11,000 | tile 23,954, bank 22,799, top 14,122 | runs/signoff.csv, runs/first_placement.rst |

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
| `make signoff` | every level from its sources to GDS, `signoff run --record` on each, then the project's own checks (hours) |
| `make top-place` | every level through synthesis and scan-stitched detailed placement |
| `make tile-gds bank-gds`, `make tile-views bank-views` | a partition through the tree, hold repair, routing, the routed hold stage, fill and GDS; its abstract and one timing view a corner |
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

## Status at commit the landing commit of this pass (figures: RTL 2fa3ae3, flow 54528f2 for the partitions)

Closed:
- the specification, interface manual, review table, Murphi models and the reference model;
- the full-size RTL of all three levels; the top bench's eleven runs and the bank bench's twelve pass, and all three levels pass their mutant and coverage bars (bank 30 of 30, top 27 of 30, tile 26 of 30; lines and branches 99.8% or more);
- every level placed on its designed floorplan at 1.0 GHz with positive slack at SS;
- dce_tile routed to GDS and judged by sign-off at every corner in both modes with every check passing (SIGNOFF PASS): setup +30.0 ps, hold +3.9 ps after the routed hold stage, DRC, LVS, equivalence, gate-level simulation, crossings, power, IR, clocks;
- dce_bank routed to GDS and judged likewise (SIGNOFF OPEN): setup +38.3 ps, hold +4.7 ps, DRC, LVS and the rest pass; its one miss is port skew (signoff/pending);
- the arbitration loop keeps 120.5 ps at the generators and 216.1 ps at the bank address registers after routing (DR-6);
- the scan shift simulation passes on both routed partitions, and fails on each of its bad inputs;
- the top's clock tree of its own (taps, a trunk in the channels, delay balance) replaces the stock tree, whose registers spread from 305 to 786 ps; the top's scan chains follow the channels, and its placement routes globally with no overflow.

Open (signoff/pending has each with its figure):
- the bank's port skew, 63.3 ps against 50, on registers that the tree builder hung one leaf level up;
- the top: with the final partition views it reached global routing with no overflow, setup at -67.0 ps (estimate) and hold repair stopped at -38.5 ps on a few scan inputs; repair in the incremental global route had stopped on GRT-0228 until the clock nets' non-default rules were taken off; the top's GDS, its sign-off, the flat timing across the levels and the IR share wait for it (`make signoff` has not run from a clean checkout to the end);
- RTL freeze is not declared: no run so far has called for an RTL change, and the freeze waits for the top's sign-off;
- the locked limits give planned sizes of 48,000 (tile), 38,000 (bank) and 22,000 (top) cells, twice the requirements' estimates of 24,000, 19,000 and 11,000;
- the top bench drives its inputs from a class through the virtual interface, the pattern that broke the bank bench's gate-level runs under Verilator 5.046; it passes today only because no netlist logic is fed from those inputs alone.

Found and fixed in this pass: extraction drops the router's patches (a database saved after it failed sign-off's routing check and lost two M2 wires in the GDS); the router has no incremental mode; a pin's setup uncertainty replaced its hold uncertainty; the bank stood half an M5 pitch off the top's tracks; and the own checks made by pattern rules (flat, clock, final-check, memory) were .PHONY, so `make signoff-own` had skipped them as done.
