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
| dce_bank.json | the patched bank with the ECO bench's two runs and ten of the base bench's, for signoff/dce_bank_eco.toml, which runs the other two base runs as a second bench |
| cell_diff.py | the cells that the ECO adds, from two Yosys stat reports |
| cone_patch.py | the functional patch of the routed bank's netlist, from the netlist of the patched RTL |

| target | what it does |
|---|---|
| `make eco-rtl`, `make eco-tb` | copy rtl/ or tb/ to build/eco and apply the patch there; a patch that does not apply without fuzz stops the target |
| `make eco-function` | signoff's lock, design, bench, coverage and mutants checks on the patched copies, the bank's and the engine's |
| `make eco-synth` | flow/synth.tcl on the frozen and the patched bank, whole and as the arbiter alone, and the added cells against the requirement of under 60 gates |
| `make eco-bank` | the layout ECO on the base's routed bank (build/bank/13_eco.odb) in build/eco/route, its setup repair, then fill, extraction and GDS in build/eco/bank |
| `make eco-views` | the ECO bank's abstract and timing views, one corner a session, in build/eco/views |
| `make eco-loop`, `make eco-scan` | the arbitration loop report and the scan shift simulation on the ECO bank |
| `make eco-signoff` | `signoff run signoff/dce_bank_eco.toml` on the ECO bank, into build/signoff/dce_bank_eco |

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

A design holds at most twelve runs, and a release counts only the design's
runs for coverage and mutants. eco/dce_bank.json therefore holds fill_win,
out_of_step and ten base runs, and stalls seed 2 and random seed 3 run as a
second bench. With that set alone (the function group on a copy of the
configuration without the second bench, at commit 3134e7d), lines and
branches stay at 100%, mutants at 30 of 30 and 19 of 20 control, with the
same survivor. Moving stall_one on generators 2 and 3 out instead left a
second survivor (`precedes[81]` stuck at 0 in the arbiter), so those runs stay
in the design.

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

Two other forms of the change were tried (runs/eco_gates.rst). Masking each
generator's request once, ahead of the compare, adds 51 gates to the arbiter,
but the routed bank's flat netlist holds no net for that mask, so its layout
patch adds 362 cells, or 288 when entered at the request nets, over the 250
allowed. It also puts four more gate levels into the bank's grant. The form
above stays.

## Layout ECO

The change is made on the routed bank as a late change is made on a finished
block. Two stages work on the base's routed database (build/bank/13_eco.odb,
the routed hold stage before fill, named by its hash in eco/base.sha256).
flow/eco_bank.tcl patches, places and routes it into build/eco/route, and
flow/eco_timing.tcl mends setup on the routed patch into build/eco/bank.
flow/final.tcl then fills and extracts the result as it does for every
partition. The tiles, the top and every clock tree stay as built. The base
is not a prerequisite of these stages, so a change in the base's own flow
never rebuilds it under the ECO, and a base of another hash stops them.

The stages work in these steps:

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
   leaves, places and places in the chain. The other six are new SDFHx1
   cells on the clock leaf and scan enable of their nearest arbiter flop,
   each stitched into that flop's chain right behind it. Spare gates of the
   same cell within 20 um take the place of new gates. Gates that the patch
   leaves without a load are removed.
4. Only new cells are placed, with every other cell locked. Nets whose pins
   changed and nets on a new cell lose their wires, and so do the held nets
   whose wire has a cut end on one of their own pins at a gcell line
   (eco/cut_ends.py, see below). These are routed again, globally in the
   incremental mode and then in detail. Every other wire stays as routed.
5. The routed patch is extracted and timed in the functional mode at SS, and
   repair_timing mends setup by threshold voltage alone (RVT to LVT, 15 ps
   margin). A swap keeps the cell's footprint and pins, so no cell moves and
   no wire changes. The swaps are written into a fresh copy of the routed
   database, since extraction drops the router's patches from the session's
   own.

Registers of the ECO and where they sit:

| register | cell | clock leaf | scan chain |
|---|---|---|---|
| fill_age[0] | spare_sdfhx1_0 | clknet_leaf_54_clk_core_regs | the spare's place |
| fill_age[1] | spare_sdfhx1_1 | clknet_leaf_53_clk_core_regs | the spare's place |
| fill_win[0] | spare_sdfhx1_2 | clknet_leaf_53_clk_core_regs | the spare's place |
| fill_win[1] | spare_sdfhx1_3 | clknet_leaf_77_clk_core_regs | the spare's place |
| fill_win[2] to fill_win[7] | new SDFHx1 | clknet_leaf_53_clk_core_regs | behind fill_age[1], in the order fill_age[1], fill_win[3], fill_win[4], fill_win[7], fill_win[5], fill_win[6], fill_win[2], fill_win[0] |

## Layout ECO runs

The patch itself is unchanged since the placed patch was judged (commit
e349040):

| step | result |
|---|---|
| points of the bank (registers, clock-gate enables, macro pins, ports) | 5,107 shared, 378 differ from the ECO synthesis, 10 new registers |
| entries | 51: 44 as one gate on their base net, 6 copied (3 to 22 gates each, on the generators' side of grant, which the base netlist does not hold as a net), 1 right behind others |
| turn registers | 32 mended by 8 gates, one on each bank's turn enable |
| copied at their registers | 7 address registers of bank 2, 32 gates |
| patch | 202 gates and 10 registers, 415 pins moved, 15 gates left without a load and removed |

### DRT-1231

Two earlier routings stopped in the router's third pass with DRT-1231 on
u_fill.slab_extent[13]/SI, u_fill.g_entry[0].word[15]/SE and
g_bank[0].u_sram.wdata[93]/SI. None of these flops is near the patch
(word[15] lies 58 um from the nearest new cell), their nets were not
touched, and a fresh pin access on the patched database gives their pins the
same access points as on the base. The router reports a pin without access
point when a worker reaches the pin through a wire end inside its box but
finds none of the pin's access points inside that box.

Those wire ends are cuts. A worker cuts a wire where it leaves the worker's
box, on a gcell line, and the cut stays in the routed base as a wire end
without extension. The SDFHx1 scan pins have M2 bars (SE 1.02 um long, SI
0.12 um) that a wire can run along. On word[15] the SE wire comes in on M2 at
x = 68.877 um and reaches its access point at x = 68.985 um, and the base
router cut it at the gcell line x = 68.970 um, over the bar:

    NEW M2 ( 68877 194355 ) ( 68970 * 0 )
    NEW M2 ( 68970 194355 ) ( 68985 * 0 )

A worker whose box ends at x = 68.970 um holds the cut, and so the pin, but
not one of the pin's access points, which all lie east of the line. The SI
wire of wdata[93] is cut the same way at x = 80.940 um, with every access
point of that pin west of the line. In an ordinary routing such a worker is
rarely built again, since the later passes skip workers without violations.
The first three passes of an incremental routing visit every worker of the
block, though (which is also why each took as long as a pass of a whole
routing). Both cut lines (gcells 121 and 142) lie on the worker grid of the
third pass, which the ECO's third pass shares with the base's.

eco/cut_ends.py reads the patched database's DEF and lists the held nets
that have a wire end without extension at a gcell line on one of their own
pins. On the base it lists 25 nets, among them all three pins that DRT-1231
had named, and 24 of them still hold their wires after the patch. Their
wires are removed too, and the router builds them again. The rule of the
second run, which also routed the 323 nets on cells that abut a new cell,
is dropped, since the flops that stopped the router did not abut one.

### Route

`make eco-bank` at commit e24ecd9, 4 threads, with another 8-thread and two
4-thread routings on the machine:

    eco: 189 cells added, 0 resized, 0 moved, 15 removed, 478 nets to route again (24 for cut ends); 4 spare flops and 23 spare gates used
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:33:44, elapsed time = 00:55:55

| pass | violations left | time |
|---|---|---|
| 1 | 1,066 | 23.6 min |
| 2 | 225 | 23.7 min |
| 3 | 213 | 4.4 min |
| 4 | 9 | 3.4 min |
| 5 | 0 | 0.8 min |

The stage took 62 min from the patch to the GDS. The renamed spare flops are
now locked during placement as well. In the earlier runs their new names
were not among those recorded before the patch, so they were free to move,
and spare_sdfhx1_1 (fill_age[1]) had moved by 1.7 um.

### Setup

Sign-off on the routed patch (commit e24ecd9, run stopped once the timing
checks had reported) failed setup:

    fail setup/func/SS: -0.28847 ns (at least 0), g_generator[1].u_generator.bank[2]$_DFFE_PP_/QN to u_fill.read_pointer[2]$_SDFF_PN0_/D; 82 of 7957 endpoints miss, by 13.39 ns in all

Every failing path runs from the generators' bank registers through the
read requests of a bank into the fill writer (read_pointer, used,
slot_address, fill_ready, fill_age). The patch puts three gates in series on
the read side of the write grant (eco_cell_198, 200 and 202, an AND2x2, an
OR3x1 with eight loads and an AND2x2 with ten), where the RTL adds one level
(`fill_win[k] | ~|wanting[k]`). The loop report does not see these paths,
since the fill registers belong to neither of its groups, and the placed
patch was not timed.

flow/eco_timing.tcl then moved 89 cells from RVT to LVT (26 flops, 16 patch
gates, 4 reused spare gates and 43 other base gates and buffers), from -288.5
to +15.0 ps at SS on the same extracted wires. No cell was added or moved by
it, and no wire changed.

### Sign-off

`make eco-signoff` at commit 51baac1 (`signoff run signoff/dce_bank_eco.toml
-j 4 --out build/signoff-eco`, 30 min) ends in SIGNOFF FAIL on one check:

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dce_bank_eco: run once with --record, and commit it
    SIGNOFF FAIL dce_bank_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other check passes, among them equiv, rtl, frozen, slack (36 of 36),
gatesim (24 of 24), bench, routing, drc and lvs. The record check fails
because this configuration has never been recorded. Its row is made by a run
with --record and a commit of runs/signoff.csv, which lies outside the ECO's
files, so neither was done. The DRC deck ran on 71 of the die's 352 windows,
and its unjudged stock markers include some at the new flops (83.0, 105.3 um),
so the patch's area was among them. The ECO bank's views were written by
`make eco-views`, and `make eco-scan` passed (2 chains, 3,420 scan flops).

### Before and after

| figure | base | ECO (the stage's count; sign-off's frozen check) |
|---|---|---|
| cells added, moved | | 189, 0; 189, 0 |
| cells resized | | 89 swapped RVT to LVT, 16 of them added cells; 73 |
| cells removed | | 15; 19 with the four spare flops renamed |
| nets routed again | | 478 whose wires the stage removed; 604 that differ from the base |
| routing violations | 0 | 0 |
| setup slack, func, SS | +22.8 ps | +15.0 ps |
| hold slack, func, FF | +4.8 ps | +4.2 ps |
| timed endpoints | 17,046 | 17,078 |
| cell area | 3,308.1 um2 | 3,327.5 um2 |
| wire length | 306,415 um | 308,970 um |
| power | 79.16 mW | 79.18 mW |
| synthesized cells | 22,799 | 22,928 |
| eco_cells goal (at most 250) | | 189 |

The base column is the bank's row of runs/signoff.csv. The ECO column is the
sign-off run above.

Loop slack at SS from flow/loop_report.tcl:

| group | base, placement estimate | base, routed | ECO, placement estimate | ECO, routed before the swaps | ECO, routed |
|---|---|---|---|---|---|
| generators | +170.4 ps | +119.3 ps | +57.8 ps | -47.1 ps | +68.6 ps |
| bank address | +296.7 ps | +239.0 ps | +160.0 ps | +93.3 ps | +215.2 ps |

The base's placement estimate was read on the routed database
build/bank/13_eco.odb without its SPEF (ideal clocks), and the ECO's on the
first placed patch, both in the record of commit c4b27fe. The base's routed
figures come from build/bank/final.odb with its SPEF, by flow/loop_report.tcl
at 4 threads at commit ea85275, run by hand with LOOP_DB set, since `make
bank-loop` would rebuild the base. The routed ECO figures come from `make
eco-loop` at commits e24ecd9 (before the swaps) and 51baac1. The routed
generators' slack misses the loop report's 100 ps margin.

## Not checked

- The top bench (hadar_dce_tb) passes on the ECO revision's RTL (sign-off's
  bench at the ECO engine, 16 of 16 items, release 1.0.1), but its round spacing check and its check
  that a last tap's beats leave on consecutive cycles do not hold while a slab
  streams during a layer, so the ECO's wins during a layer are judged by the
  bank bench.
- The patch does not meet the one added gate level of the loop timing: six
  entries on the generators' side and bank 2's address registers are copied
  cones, and the fill write grant gains three gates on its read side. Setup
  is met by 89 LVT swaps, not by the patch's structure, and the routed
  generators' loop slack (+68.6 ps) misses the loop report's 100 ps margin.
  A patch that puts `fill_win[k]` into each bank's write grant as one gate
  has not been tried.
- The signatures are random words, so a reuse that they take for equal rests
  on equiv for its proof.
- Whether the age carries over a job's end cannot be seen at the bank's ports
  (doc/spec.rst), and no run registered a win in a round's last cycle. Two
  writes to one bank back to back and a read and a write of one word never
  occur in the bank bench. The model tests alone cover these cases.
- The fill writer timing in the specification was read off dce_bank_fill.sv.
  The bench's model of it was shown exact on the frozen RTL and the ECO RTL,
  not derived apart from them.
- The FIFO depth of four in out_of_step is the bench's own and not that of
  result collection in the top.
- The read wait bound of the ECO revision (doc/spec.rst, Read wait) is modelled
  with two and three generators only. The four-generator figure is counted
  from them.
- eco/cut_ends.py finds cuts at gcell lines only. A wire end elsewhere on a
  pin whose access points all lie across a worker's edge would stop the
  router the same way, and the DEF does not show the access points to check
  for it.
- The ECO engine is the base top's database with the ECO bank's views and
  GDS, so the top was not repaired against the ECO bank's views. Its
  sign-off and flat timing in the release run read them and pass
  (runs/release.rst).
