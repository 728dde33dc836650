# Hadar-DCE

Hadar-DCE is a dilated 3-D convolution engine in ASAP7 at 1.0 GHz. It
computes one 3x3x3 INT8 layer at a time, at dilation 1, 2 or 4, with 16
input and 2 or 4 output channels, over a slab of up to 2,048 voxels held in
eight activation banks. Four tiles of 32 multipliers give a peak of 128 MACs
a cycle. The engine is a top (`hadar_dce`), a bank partition (`dce_bank`)
and a tile partition (`dce_tile`) placed four times.

![hadar_dce routed, second pass](runs/hadar_dce_routed.png)

The picture is the routed top of the second pass (runs/second_pass.rst):
the bank in the middle, the four tiles in the corners, and the top's own
cells and fill in the channels.

## Targets and results

The tile's figures come from the first full pass (runs/full_pass.rst), the
bank's and the top's from the second (runs/second_pass.rst): RTL 2fa3ae3,
each level through the flow stages of make to GDS with the routed hold
stage, judged by `signoff run --record` with extracted parasitics at SS, TT
and FF in both modes. The top's sign-off run had not finished its decks when
these figures landed. The design is **not signed off**: dce_tile and
dce_bank pass (SIGNOFF PASS), the top does not.

| target | required | measured | run |
|---|---|---|---|
| clk_core at SS, tile | 1.0 GHz, WNS >= 0 | +30.0 ps, TNS 0 (sign-off) | runs/full_pass.rst |
| clk_core at SS, bank | 1.0 GHz, WNS >= 0 | +22.8 ps, TNS 0 (sign-off) | runs/second_pass.rst |
| clk_core at SS, top | 1.0 GHz, WNS >= 0 | -94.6 ps on 4 endpoints (sign-off, routed; reset to clock-gate enables); flat -94.6 ps, -58.2 ps across partitions | runs/second_pass.rst |
| hold at FF | no violation | tile +3.9 ps, bank +4.8 ps, top -0.4 ps on 1 endpoint (sign-off) | runs/second_pass.rst |
| loop slack at SS, plain form | recorded | +25.5 ps generators, +26.6 ps bank address (placed) | runs/plain_loop.rst |
| loop slack at SS, restructured | at least 100 ps | routed +119.3 ps generators, +239.0 ps bank address | runs/second_pass.rst |
| sustained workload | at least 115 MACs a cycle | 118.96 (top bench), 119.04 (bank bench) | bench run test=workload |
| outline | rectangle, 1.5:1 | 351.864 x 234.360 um, 1.5014:1 | runs/first_placement.rst |
| tile utilization | 54% starting | 53.9% placed, 58.7% routed (sign-off's, macros included) | runs/full_pass.rst |
| bank utilization | 46% starting | 44.3% placed, 46.5% routed | runs/full_pass.rst |
| top channels | at most 12 um | edges 10.8 um; west 11.016 and east 10.584 um beside the bank; 11.88 um between tiles | doc/floorplan.rst, floorplan check |
| layers | partitions to M6, top to M7 with a third of M7 reserved | partitions to M6, top to M7 (sign-off's routing check); M7 reservation 33.6%, no signal in it | runs/second_pass.rst |
| SLVT share | at most 32% of cells | 0% at every routed level | flow/final_check.py |
| static IR drop | 2% a partition, 1% at the top | tile 0.762%, bank 0.66% (sign-off's, at TT power 34.0 and 79.2 mW); top's ir check passes, the shared-rail script not run | runs/second_pass.rst |
| DRC, LVS, router | clean | tile and bank: 0 router violations, DRC and LVS pass; top: 0 router violations, sign-off's routing check passes, DRC and LVS unfinished | runs/second_pass.rst |
| clock slew, port skew | 60 ps at TT, 50 ps | tile 33.9 / 19.6 ps; bank 40.3 / 40.3 ps; top slew 114.4 ps on 88 pins (pending), port skew passes | runs/second_pass.rst |
| scan chains | every chain shifts | tile 2 x 1,666 and bank 2 x 1,707 pass on the routed netlists; top not run | tests/scan |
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
| `make -j 3 signoff` | every level from its sources to GDS (8 threads a stage), `signoff run --record` on each as soon as it is built, then the project's own checks (hours; `SIGNOFF_CORES` sets the sign-off runs' cores, 8 by default) |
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

## Status (figures: RTL 2fa3ae3; flow 4c4492b for the bank, the landing commit of the second pass for the top, 54528f2 for the tile)

Closed:
- the specification, interface manual, review table, Murphi models and the reference model;
- the full-size RTL of all three levels; the top bench's eleven runs and the bank bench's twelve pass, and all three levels pass their mutant and coverage bars (bank 30 of 30, top 27 of 30, tile 26 of 30; lines and branches 99.8% or more);
- dce_tile routed to GDS and signed off (SIGNOFF PASS): setup +30.0 ps, hold +3.9 ps;
- dce_bank routed to GDS and signed off (SIGNOFF PASS, 27 checks): setup +22.8 ps, hold +4.8 ps, port skew 40.3 ps after the port balance of its tree (flow/port_balance.tcl);
- the arbitration loop keeps 119.3 ps at the generators and 239.0 ps at the bank address registers after routing (DR-6);
- the scan shift simulation passes on both routed partitions, and fails on each of its bad inputs;
- the top routed to GDS through make (0 router violations), with its own clock tree, the hold patch and the routed hold stage; its sign-off run passed 20 checks before this landing (mutants too), among them routing, equivalence, gate-level simulation, power and IR.

Open (signoff/pending has each with its figure):
- the top's setup (-94.6 ps on 4 reset-to-clock-gate-enable paths) and hold (-0.4 ps, one scan input);
- the top's clock slew (114.4 ps at TT on 88 pins behind the sequencer's descriptor gates) and data slew (80 pins over 320 ps at SS);
- the top's rtl check: 14 registers that synthesis merged or renamed (u_result.queue_last, layer_last_beat, round_class[5]) have no partner, so 23 next states and 2 bank inputs differ from the RTL (equiv against the synthesized netlist passes);
- the top's crossings are now listed in signoff/hadar_dce.toml and pass on their own, but the top's whole sign-off run (drc, lvs, levels, goals, faults, record) had not finished and was not repeated;
- flat timing (setup -58.2 ps across partitions at SS, on the top's scan path into a tile), the IR share, the top's scan and four-state simulations;
- `make signoff` has not run from a clean checkout to the end, and RTL freeze is not declared: no run so far has called for an RTL change;
- the locked limits give planned sizes of 48,000 (tile), 38,000 (bank) and 22,000 (top) cells, twice the requirements' estimates of 24,000, 19,000 and 11,000;
- the top bench drives its inputs from a class through the virtual interface, the pattern that broke the bank bench's gate-level runs under Verilator 5.046; it passes today only because no netlist logic is fed from those inputs alone.

Found and fixed in the second pass: the tree builder's early leaves at the bank's ports (port balance), repair's leftover hold at the top (hold patch), the top's setup after its first global-route repair round (a second round), and the flat timing script, which had never run on a routed top (sta commands).
