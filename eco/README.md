# Functional ECO of dce_bank

In the ECO revision a fill write that has been refused four times takes its
bank in the next cycle, and every read of that bank is refused in that cycle
and presented again (doc/spec.rst and doc/interface.rst, ECO revision). The
RTL and benches of the base revision stay frozen in rtl/ and tb/. The changes
are kept here as patches, and make applies them to copies under build/eco.

| file | content |
|---|---|
| rtl.patch | dce_bank_arbiter: the age count (fill_age), the registered one-hot win (fill_win), and the win's masks on the grants, the write enable and the turn |
| tb.patch | the bank bench of the ECO revision |
| dce_bank.json | the patched bank with the base bench's twelve runs, for signoff/dce_bank_eco.toml |
| dce_bank_runs.json | the same with the ECO bench's own two runs, for signoff/dce_bank_eco_runs.toml |
| cell_diff.py | the cells that the ECO adds, from two Yosys stat reports |
| cone_patch.py | the functional patch of the routed bank's netlist, from the netlist of the patched RTL |

| target | what it does |
|---|---|
| `make eco-rtl`, `make eco-tb` | copy rtl/ or tb/ to build/eco and apply the patch there; a patch that does not apply without fuzz stops the target |
| `make eco-function` | signoff's lock, design, bench, coverage and mutants checks on the patched copies, then the bench check on the ECO's two runs |
| `make eco-synth` | flow/synth.tcl on the frozen and the patched bank, whole and as the arbiter alone, and the added cells against the requirement of under 60 gates |
| `make eco-bank` | the layout ECO on the base's routed bank (build/bank/13_eco.odb), then fill, extraction and GDS in build/eco/bank |
| `make eco-views` | the ECO bank's abstract and timing views, one corner a session, in build/eco/views |
| `make eco-loop`, `make eco-scan` | the arbitration loop report and the scan shift simulation on the ECO bank |
| `make eco-signoff` | `signoff run signoff/dce_bank_eco.toml` on the ECO bank, into build/signoff-eco |

## ECO bench

The bench's model of the arbitration loop now holds the fill writer. It forms
the writer's requests from the fill writer timing of the specification, grants
each bank to a winning fill write before any read, and counts the age of the
head write as the arbiter does. The model's fill grants are checked in every
cycle through fill_ready and fill_done, and its read grants through
step_valid, as in the base bench. The plusarg `+base` turns the rule off in
the model.

Every base run is kept and runs with the rule on. The workload run also fails
below 115 MACs a cycle. Two runs are added:

| run | drives | fails unless |
|---|---|---|
| `+test=fill_win` | eight layers at dilation 1, 2 and 4, each slab streamed into one half with 60% gaps while the other half's layer reads, every generator stalled on its own | more than 200 wins over reads, a win over two reads, a win with every reader stalled, two wins five cycles apart |
| `+test=out_of_step` | a 16 x 16 x 4 layer at dilation 2, and a 16 x 16 x 2 slab into the other half whose writes to banks 0 to 3 are released six sweeps before the end of round 0; a FIFO for each tile takes the last-tap results and stalls its generator at four entries | more than 20 wins over reads, a FIFO stall of a generator ahead of another, every result beat formed and every FIFO empty at the end (SR-1) |

## Runs

The base run was made at commit c2c4b95 with
`nice -n 19 signoff run signoff/dce_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out build/base-function`,
and the ECO runs at commit 4d88ae0 with `make eco-function`. All three end in
SIGNOFF PARTIAL, since only the function group was run.

| check | base | ECO revision |
|---|---|---|
| bench | 12 of 12 runs pass | 12 of 12 base runs pass, and fill_win and out_of_step pass |
| coverage, lines | 460 of 460 | 470 of 470 |
| coverage, branches | 204 of 204 | 209 of 209 |
| mutants, all | 30 of 30 (1 set aside) | 30 of 30 (1 set aside) |
| mutants, control | 19 of 20 | 19 of 20 |
| bench_macs_per_cycle | 119.04 | 119.04 |

The control survivor is the same in both, `~rst_n` stuck at 0 in the clock
gate of fill entry 0, which doc/verification.rst lists. One mutant of the
draw lies in the ECO's lines (an inverted bit of `fill_age + 1'b1`), and it
was caught.

Wins over reads in the ECO runs, from the bench's closing lines:

| run | fill writes | wins over reads | over two or more reads |
|---|---|---|---|
| fill_win | 3,072 | 283 | 88 |
| out_of_step | 1,536 | 40 | 0 |
| fill_meets_reads | 4,392 | 371 | 2 |
| reset | 943 | 117 | 44 |
| stall_one, generators 0 to 3 | 1,488 each | 182, 135, 179, 105 | 25, 9, 27, 16 |
| stalls, seeds 1 and 2 | 2,656 and 3,072 | 66 and 86 | 12 and 2 |
| dilation | 3,400 | 55 | 0 |
| rounds | 400 | 7 | 1 |
| workload, random seed 3 | 2,048 and 4,048 | 0 | 0 |

In out_of_step the FIFOs formed all 768 result beats, the fullest held 8
results, and 46 stall cycles fell on a generator that was ahead of another.

These runs were also made by hand on copies under build/scratch, outside
signoff and not kept:

| bench | RTL | result |
|---|---|---|
| ECO bench with `+base` | frozen | the 12 base runs pass, so the fill writer's model holds on the frozen RTL; fill_win and out_of_step fail as they must ("did not exercise fill writes that win over reads") |
| ECO bench | frozen | 12 of 14 runs fail on the first refused read that the model expects, or on fill_ready; workload and random seed 3, in which no write waits four cycles, pass |
| base bench | ECO | 10 of 12 runs fail on step_valid; workload and random seed 3 pass |
| ECO bench, one stall for all generators | ECO | out_of_step hangs: "no round_start for round 1 of layer 0" |
| ECO bench | ECO with one of six faults: win after three refusals, read grant or bank winner not masked, turn moving on a win, age not cleared by the grant, win held | fill_win fails on every fault; out_of_step passes with the turn moving, since at dilation 2 each bank has one reader |

## Added cells

`make eco-synth` at commit 4d88ae0:

| comparison | flops | logic gates | buffers and inverters | total |
|---|---|---|---|---|
| dce_bank, 22,807 to 22,992 cells | +10 | +129 | +46 | +185 |
| dce_bank_arbiter alone, 531 to 619 cells | +10 | +52 | +26 | +88 |

The requirement of under 60 gates is not met as counted: the arbiter alone
gains 78 gates, 26 of them buffers that abc adds for the win's fanout, and the
whole bank gains 175, since abc maps the flat bank afresh. The target fails on
both. The ten flops are the two of the age and the eight of the one-hot win.

## Layout ECO

The change is made on the routed bank as a late change is made on a finished
block. One stage, flow/eco_bank.tcl, patches the base's routed database
(build/bank/13_eco.odb, the routed hold stage before fill), and
flow/final.tcl then fills and extracts the result as it does for every
partition. The tiles, the top and every clock tree stay as built.

The stage works in these steps:

1. The patched RTL is synthesized by flow/synth.tcl, as `make eco-synth`
   does, from a copy under build/eco/synth_rtl in which the arbiter's
   outputs in dce_bank.sv (grant, write_grant, bank_read, bank_write) carry
   `(* keep *)`. The attribute changes no function. It keeps the nets at the
   arbiter's edge, where the base netlist computes their old functions, so
   that the patch can meet the base there. This netlist
   (`make build/eco/synth/1_synth.v`) is files.synth.
2. eco/cone_patch.py simulates both netlists on the same 8,192 random words,
   with registers, ports and macro outputs matched by name, and takes every
   net of the patched netlist from the base wherever a base net computes the
   same. With the new registers held at reset, a changed net that equals a
   base net marks where the change enters. Such an entry is made one gate on
   its base net and one signal of the change where that serves (F0 and M, or
   F0 or M), and its cone is copied otherwise. Entries are taken in waves,
   upstream ones first. Registers that still differ are mended by one gate on
   a net of their cones that they share (each bank's turn), and what is left
   is copied whole at its register. The result is simulated again at every
   register, clock-gate enable, macro pin and port, and the script stops
   unless all match.
3. The four spare flops beside the arbiter become the first four registers
   (fill_age and fill_win[1:0]) and take their names; they keep their clock
   leaves and places in the chain. The other six are new SDFHx1 cells on the
   clock leaf and scan enable of their nearest arbiter flop, each stitched
   into that flop's chain right behind it. Spare gates of the same cell
   within 20 um take the place of new gates. Gates that the patch leaves
   without a load are removed.
4. Only new cells are placed, with every other cell locked. Nets whose pins
   changed, nets on a new cell, and signal nets on the cells that abut a new
   cell lose their wires and are routed again, globally in the incremental
   mode and then in detail; every other wire stays as routed. The first run
   stopped in the router's third pass with DRT-1231 on the scan input of a
   flop beside a new cell, which is why the abutting cells' nets are routed
   too.

Registers of the ECO and where they sit:

| register | cell | clock leaf | scan chain |
|---|---|---|---|
| fill_age[0] | spare_sdfhx1_0 | clknet_leaf_54_clk_core_regs | the spare's place |
| fill_age[1] | spare_sdfhx1_1 | clknet_leaf_53_clk_core_regs | the spare's place |
| fill_win[0] | spare_sdfhx1_2 | clknet_leaf_53_clk_core_regs | the spare's place |
| fill_win[1] | spare_sdfhx1_3 | clknet_leaf_77_clk_core_regs | the spare's place |
| fill_win[2] to fill_win[7] | new SDFHx1 | clknet_leaf_53_clk_core_regs | behind fill_age[1], in the order fill_age[1], fill_win[3], fill_win[4], fill_win[7], fill_win[5], fill_win[6], fill_win[2], fill_win[0] |

## Layout ECO runs

The patch was made with `make eco-bank` on the base bank of the second pass,
copied from the shared build and checked unchanged by its .sig files. Neither
routing run finished, so the ECO bank has no routed database, GDS or views,
and `signoff run signoff/dce_bank_eco.toml` was not run on it.

| step | result |
|---|---|
| points of the bank (registers, clock-gate enables, macro pins, ports) | 5,107 shared, 378 differ from the ECO synthesis, 10 new registers |
| entries | 51: 44 as one gate on their base net, 6 copied (3 to 22 gates each, on the generators' side of grant, which the base netlist does not hold as a net), 1 right behind others |
| turn registers | 32 mended by 8 gates, one on each bank's turn enable |
| copied at their registers | 7 address registers of bank 2, 32 gates |
| patch | 202 gates and 10 registers, 415 pins moved, 15 gates left without a load and removed |
| cells | 189 added (23 patch gates on spare gates, 4 spare flops renamed), none moved or resized |
| nets to route again | 458 with changed pins or on a new cell, and 323 more on cells that abut a new cell |

Both routing runs stopped in the router's third pass, at 4 threads, with
DRT-1231 on scan pins of flops that the patch does not touch:

| run | nets routed again | passes 1 and 2 | stopped on |
|---|---|---|---|
| first | 458 | 21.6 and 21.1 min, 834 and 247 violations left | u_fill.slab_extent[13]/SI |
| second, with the abutting cells' nets | 781 | 23 and 21 min, 951 and 155 violations left | u_fill.g_entry[0].word[15]/SE, g_bank[0].u_sram.wdata[93]/SI |

Each pass took as long as a pass of the base's whole routing (14.5 and 16.5
min at 8 threads), so routing only the changed nets saved no time here. The
second run also tried to unroute the reported net and route again, but the pin
was not yet in the log when the script read it, and that retry is removed.

The placed patch was judged in a scratch configuration, the same as
signoff/dce_bank_eco.toml but with files.odb the patched database before
routing. The first attempt failed structure on scan_out[0] and [1], undriven:
the sweep of dead gates in eco/cone_patch.py took the scan_out buffers for
unloaded, since it did not follow the ports' assign statements. The fixed
tool keeps them and also stops on a register of the base missing from the
ECO synthesis and on a net that is read but not driven (tried on the ECO
synthesis with one turn register deleted: "1 registers of the placed netlist
are not in the changed one"). The fixed patch differs from the routed one by
those two buffers only. On the fixed patch, placed and filled by
flow/final.tcl with its changed nets unrouted:

| check | result |
|---|---|
| equiv | PASS, 6 of 6, with scan_en = 0 |
| rtl | PASS, 6 of 6, against the patched RTL |
| structure, crossings, size | PASS |
| frozen | PASS: clock tree, ports, pins, pin order and outline, with the 14 changes excepted |
| eco_cells | 189 (cells_added 189, cells_moved 0) |
| scan shift (tests/scan/scan_check.py bank) | PASS: chain 0 holds 1,713 flops, chain 1 1,707, 3,420 in all |

Loop slack at SS from flow/loop_report.tcl, with placement estimates and ideal
clocks (the routed figures could not be measured):

| group | base, 13_eco | ECO, placed | base, routed (runs/second_pass.rst) |
|---|---|---|---|
| generators | +170.4 ps | +57.8 ps | +119.3 ps |
| bank address | +296.7 ps | +160.0 ps | +239.0 ps |

The generators lose 113 ps, through the four copied gates of an entry on the
generators' side (busy[1] to g_generator[0].u_generator.ready), and the bank
address registers 137 ps, through bank 2's copied address cones. The
specification's one added gate level is not met by this patch.

## Not checked

- The top bench (hadar_dce_tb) has not been run on the ECO revision. Its round
  spacing check and its check that a last tap's beats leave on consecutive
  cycles do not hold while a slab streams during a layer.
- The ECO bank was not routed (Layout ECO runs), so its timing at SS and FF,
  gate-level simulation, DRC, LVS, IR drop, views and routed loop slack were
  not measured, and the full sign-off of signoff/dce_bank_eco.toml was not
  run. Equivalence, rtl, structure, frozen and the scan shift were run on the
  placed patch only.
- The patch does not meet the one added gate level of the loop timing: six
  entries on the generators' side and bank 2's address registers are copied
  cones. The signatures are random words, so a reuse that they take for equal
  rests on equiv for its proof.
- Whether the age carries over a job's end cannot be seen at the bank's ports
  (doc/spec.rst), and no run registered a win in a round's last cycle. Two
  writes to one bank back to back and a read and a write of one word never
  occur in the bank bench. The model tests alone cover these cases.
- The fill writer timing in the specification was read off dce_bank_fill.sv.
  The bench's model of it was shown exact on the frozen RTL and the ECO RTL,
  not derived apart from them.
- The FIFO depth of four in out_of_step is the bench's own and not that of
  result collection in the top.
- The read wait bound of the ECO revision is not given yet.
