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

The figures come from commit 2fa3ae3 (RTL) with the flow of 5f266a7, at
detailed placement with estimated parasitics and ideal clocks. Nothing is
routed yet, so the design is **not signed off**.

| target | required | measured | run |
|---|---|---|---|
| clk_core at SS, tile | 1.0 GHz, WNS >= 0 | +18.8 ps, TNS 0 (placed) | runs/first_placement.rst |
| clk_core at SS, bank | 1.0 GHz, WNS >= 0 | +18.3 ps, TNS 0 (placed) | runs/first_placement.rst |
| clk_core at SS, top | 1.0 GHz, WNS >= 0 | +27.8 ps, TNS 0 (placed) | runs/first_placement.rst |
| hold at FF | no violation | not run (no clock tree yet) | |
| loop slack at SS, plain form | recorded | +25.5 ps generators, +26.6 ps bank address | runs/plain_loop.rst |
| loop slack at SS, restructured | at least 100 ps | +102.1 ps generators, +257.8 ps bank address | runs/restructured_loop.rst |
| sustained workload | at least 115 MACs a cycle | 118.96 | bench run test=workload |
| outline | rectangle, 1.5:1 | 351.864 x 234.360 um, 1.5014:1 | runs/first_placement.rst |
| tile utilization | 54% starting | 53.9% | runs/first_placement.rst |
| bank utilization | 46% starting | 44.3% | runs/first_placement.rst |
| top channels | at most 12 um | 10.8 um sides and edges, 11.88 um between tiles | flow/plan.tcl, floorplan check |
| layers | partitions to M6, top to M7 with a third of M7 reserved | set in the flow, held by the floorplan check; not routed yet | |
| SLVT share | at most 32% of cells | no SLVT cell used so far (RVT and LVT) | flow/synth.tcl |
| static IR drop | 2% a partition, 1% at the top | not run | |
| cells (synthesis) | tile 24,000, bank 19,000, top 11,000 | tile 23,957, bank 22,807, top 14,122 | runs/first_placement.rst |

The macros have typical timing views only, so every figure on a path
through an SRAM is an estimate (doc/timing.rst gives the derates).

## Building

Required tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with pytest, and
rumur for the protocol models. The ASAP7 platform is read where the
OpenROAD flow scripts install it (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants of every level, the bank flow check, the early constraint checks and the floorplan check |
| `make top-place` | every level through synthesis and scan-stitched detailed placement |
| `make tile-report bank-report top-report` | placed timing, congestion and a layout picture |
| `make bank-loop` | the arbitration loop report |
| `make four-state` | the four-state Icarus run after reset |
| `make model` | the Murphi models of the bank arbitration (outside CI) |

`build/` holds every generated file. `signoff run signoff/NAME.toml`
judges a level.

## Documents

- doc/spec.rst: the specification and plan (mapping, schedule, loop, latency, partitions, clocks, resets)
- doc/interface.rst: ports, registers, streams and the outcome when requests meet
- doc/design_review.rst: the review findings, fixes and the tests that cover them
- doc/model_check.rst: the protocol models and their results
- doc/verification.rst: the testbench runs
- doc/timing.rst, doc/floorplan.rst: constraints, budgets, derates, outlines and power grid

## Status at commit 418167a

Closed:
- the specification, interface manual, review table, Murphi models and the reference model;
- the full-size RTL of all three levels; all eleven bench runs pass, and mutants pass at the tile and the top;
- every level placed on its designed floorplan at 1.0 GHz with positive slack at SS;
- the plain and restructured loop slacks recorded, and a lockstep simulation of both forms showing the same outputs.

Open:
- `dce_bank:mutants` (signoff/pending): 25 of 30 mutants caught; the survivors lie in the arbiter's conflict logic, which the ports cannot reach in the base revision because the generators stay in step. A bench of the bank's own that drives its stall inputs is next.
- The surviving mutants of the tile and top runs still need better tests.
- Spare cells beside the arbiter for the functional ECO are not placed yet.
- The generator group of the loop keeps its 100 ps by only 2.1 ps at placement.
- Clock trees, routing, GDS, abstracts from routed partitions, hold, IR drop, DRC, LVS and the full sign-off runs have not been run.
- The scan shift simulation through every chain is not written yet.
- The locked limits give planned sizes of 48,000 (tile), 38,000 (bank) and 22,000 (top) cells, twice the requirements' estimates of 24,000, 19,000 and 11,000.
