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

| target | what it does |
|---|---|
| `make eco-rtl`, `make eco-tb` | copy rtl/ or tb/ to build/eco and apply the patch there; a patch that does not apply without fuzz stops the target |
| `make eco-function` | signoff's lock, design, bench, coverage and mutants checks on the patched copies, then the bench check on the ECO's two runs |
| `make eco-synth` | flow/synth.tcl on the frozen and the patched bank, whole and as the arbiter alone, and the added cells against the requirement of under 60 gates |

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

## Not checked

- The top bench (hadar_dce_tb) has not been run on the ECO revision. Its round
  spacing check and its check that a last tap's beats leave on consecutive
  cycles do not hold while a slab streams during a layer.
- Gate-level simulation, equivalence and timing of the ECO revision were not
  run, and the loop slack with the added gate level has not been measured.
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
