Verification
============

The bench ``hadar_dce_tb`` drives the engine only through its ports and
checks every result beat against a reference that it computes from its own
stimuli. The reference follows the formulas of the interface manual
(doc/interface.rst) and the bank mapping and round schedule of the
specification (doc/spec.rst). It does not look inside the design, and it
shares no code or constant with the RTL.

Bench
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - tb/dce_tb_if.sv
     - the port signals, the clocks, the copies of the bench's next values
       to the ports, and a model of each reset synchronizer, which tells the
       bench at which edge a reset acts
   * - tb/dce_tb_pkg.sv
     - register map and codes, and the layer class with its stream words,
       its reference results and its result beats in stream order
   * - tb/dce_bench_pkg.sv
     - clocks, stream sources, result sink, register agent, monitors and
       scoreboard
   * - tb/dce_tests_pkg.sv
     - the runs
   * - tb/hadar_dce_tb.sv
     - the top, with the design instance ``dut``

clk_core runs at the period given by ``+period_ns`` and clk_cfg at 10 ns. The
first clk_cfg edge falls at a phase that the seed picks, clear of the
clk_core edges. The bench drives inputs after a falling edge and samples
outputs a quarter period before the rising edge, so no check depends on the
order of events within a time step. Reset pins never change on a clock edge.

No port is written from a class through the virtual interface, because
Verilator 5.046 does not re-evaluate logic that only such writes feed, and
the input gates of a netlist would keep their values from time zero. The
bench writes next values into the interface and then triggers the event of
their group (the streams with res_tready, the register port, the resets).
The interface copies the group to the ports with nonblocking assignments in
that time step. A copy at the falling edge, as in the bank bench, would not
serve the resets, which the reset sweep moves in steps of 1 ns. Gate-level
runs of the top (sign-off's gatesim) need its built netlists and have not
been made with these copies.

The reference computes the 27-tap sum over 16 input channels with zero
outside the slab, then ``clamp((acc * m + r) >> s, -128, 127)`` with the
rounding term of the manual. It orders the beats by round, by word offset
within the class (phase by phase at dilation 4) and by tile, with the class
and output pair of each tile taken from the manual's table. A second
implementation of the same formulas, written apart from the bench, agreed
with it on eight layers that include odd class extents at dilation 4,
empty dilation-4 phases, rounding at one half and saturation.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - basis in the interface manual
   * - every result beat and its tlast equal the reference, in order, with
       none missing or extra
     - Result stream, Commands
   * - a beat held while res_tready is low keeps tvalid, tdata and tlast
     - Ports (AXI4-Stream)
   * - the beats of a round leave on consecutive cycles when res_tready has
       stayed high since the previous round, or since the START for round 0
     - Result stream
   * - the last beat leaves within 27·S·R + 80 cycles of the latest of the
       last activation beat, the last weight beat, the START acknowledge and
       the previous layer's last beat, when res_tready stayed high from the
       START request on
     - Layer timing
   * - act_tready and wgt_tready rise only while a LOAD has been requested
       whose slab or weights are incomplete
     - Activation stream, Weight stream
   * - a later layer takes no activation or weight beat into a half that an
       earlier layer holds before that layer has begun its last round
     - When requests meet
   * - act_tready, wgt_tready and res_tvalid stay low from the fourth
       clk_core edge after rst_core_n falls, and res_tvalid stays low after
       the reset until a START
     - Resets
   * - cfg_ack comes only for a transfer in flight, for one cycle, never
       while the port is in reset, within 3 cycles for reads and register
       writes and within 12 for commands
     - Register port
   * - ID reads its value, STATUS and DONE set no unlisted bit, DONE never
       counts a layer before its last beat, and a slot whose slab or weights
       are incomplete reads LOADING once its LOAD acknowledge has settled
       (four clk_cfg cycles)
     - Registers, Commands
   * - after the last layer of a run both slots read FREE with no start
       pending and DONE equals the layers completed
     - Registers

A mismatch prints the layer, the round, the beat, the voxel and channels of
each tile and the expected and received bytes, then ends the run with
``BENCH FAIL``. Waits for results, slot states, stream beats and
acknowledges have deadlines that name what they waited for, and a watchdog
ends any run that still stops making progress.

Runs
----

The runs are the plusargs entries of design.json, twelve, as many as
sign-off allows, so a counterexample of the protocol models goes into an
existing run. Findings are those of the design
review (doc/design_review.rst), and counterexamples those of the model check
(doc/model_check.rst).

Every run also checks the round spacing of each layer whose res_tready has
stayed high since its START. The first beats of two consecutive rounds must
leave exactly 27·S cycles apart, because the rounds of a layer are queued
and the layer takes 27·S·R cycles of steps.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks in addition to the above
     - covers
   * - ``+test=workload``
     - one 16 x 16 x 8 layer at dilation 2 with 4 outputs in both halves,
       the weights streamed during the fill, no stalls
     - every result and its order, and ``FIGURE macs_per_cycle`` from the
       first activation beat to the last result beat, which must reach 115
     - DR-7, DR-8, sustained workload of the manual
   * - ``+test=dilation``
     - seven layers at dilation 1, 2 and 4 with 2 and 4 outputs, class
       extents of 1, 3, 5 and 7 so that dilation-4 phases differ in size or
       are empty, and sweeps of fewer than 8 voxels
     - results, order and timing of each layer
     - bank mapping and phase order of the specification
   * - ``+test=stalls +seed=N``
     - six random layers with random gaps on act_tvalid and wgt_tvalid and
       random res_tready, the rates changing every 50 to 600 cycles
     - results with no loss or repeat, held beats
     - stalled generators of the specification (Stalls), and the read
       refusal counterexamples of the model check where stalls recur
   * - ``+test=backpressure``
     - 4 x 4 x 4 layers with 8 beats a round, res_tready dropped for 1 and
       for 12 cycles at every beat position of the last-tap sweep of both
       rounds, one layer whose last round is held back for 400 cycles, and
       24 pairs of layers in different halves in which the last four beats
       of the first layer are held for 1 to 24 cycles while the second
       layer starts
     - every result, no loss or repeat, DONE not counting the held layer,
       and tlast on the last beat of each layer of a pair
     - DR-2, two layers waiting in result collection at once
   * - ``+test=overlap``
     - four layers through both slots with half slabs and dilations 1, 4, 2
       and 1, all slabs and weights streamed from the start, the third
       layer's halves equal to the second's, descriptors rewritten with
       noise after every LOAD
     - results of all four, the second slab and weights taken while the
       first layer runs, the third layer's fill and weights held until the
       second layer's last round
     - DR-3, SR-2 (8-step sweeps of the first layer while the second
       layer's weights arrive)
   * - ``+test=limits``
     - the register map, field widths, descriptors of 128, 130, 256 and 260
       words a bank in one half and both, odd extents, extents 0 and 34,
       dilation and half code 3, op 0, LOAD of a busy slot, START of a FREE
       slot, a second START and a START of a slot that shares the halves of
       the slot loaded first, before and after that slot's START, writes to read-only and unmapped registers,
       2 x 2 x 2 layers with misplaced tlast
     - each response code, ACT_TLAST and WGT_TLAST set and cleared by
       CLEAR, results unchanged by tlast faults
     - DR-1
   * - ``+test=core_reset``
     - rst_core_n alone for 200 ns, then for 50 ns during a fill, during a
       weight load, while a layer runs, while a result burst waits on
       res_tready low, and while res_tready has been low long enough for
       every result FIFO to fill and stall its generator
     - STATUS shows the reset, commands from the third clk_cfg edge are
       answered CORE_RESET until the port sees the core out of reset and OK
       afterwards, slots FREE, DONE and flags cleared, descriptors kept,
       streams idle, and a full layer afterwards
     - DR-5, SR-4, stall bits of result collection cleared by the reset
   * - ``+test=cfg_reset``
     - rst_cfg_n alone for 50 ns during a register write held through the
       reset, during a START and a LOAD in flight, and while a layer runs
       with the next slab streaming
     - no acknowledge in reset, the held write taken at the first edge out
       of reset, descriptors read 0, STATUS telling whether the cut command
       took effect, the layer run exactly once, the running layer completed
     - DR-4
   * - ``+test=reset_sweep +seed=N``
     - a LOAD with a 50 ns pulse of rst_core_n, of rst_cfg_n or of both,
       started at every nanosecond from 5 ns before the transfer's start
       edge to 5 ns after its acknowledge, from alternating command count
       parities and a random start state of the other slot
     - the answer code, STATUS after the reset showing exactly the LOADs
       that took effect and staying so, no stream opening for a command
       nobody gave, and a full layer from the slots left LOADING
     - DR-4, SR-3, SR-4
   * - ``+test=starve``
     - an 8 x 8 x 8 slab in the high half streamed while an 8 x 8 x 8 layer
       at dilation 2 reads the low half, then a third layer
     - results of all three, the second slab streaming during the first
       layer
     - fill starvation in the pipeline model of the base revision
   * - ``+test=random +seed=N``
     - eight random legal layers (extents, dilation, outputs, halves,
       requantization) back to back with random stalls up to 30%, and noise
       descriptors written after each LOAD
     - results, order and timing
     - all of the above at random
   * - ``+test=start_order``
     - two slots whose second one shares the first one's activation half, its
       weight half, or both with the first LOADING and no beat sent, each
       STARTed second slot first; then two slots with no half shared,
       STARTed second slot first
     - each START answered as the manual's rule gives from STATUS just
       before it (STATE while the slot waits for a half of the other slot,
       which has no start pending and is not running; OK once that slot's
       START is accepted or its layer runs), no beat taken into a held half,
       every result, and the layers in START order
     - the deadlock of two STARTs against a half held by the slot loaded
       first, in both revisions

Slabs of 129 and 257 words a bank cannot be formed, since 129 is 3·43 and
257 is prime and no class extent exceeds 16. The limits run uses 130
(2·5·13) and 260 (4·5·13) instead.

Running
-------

The bench is built with Verilator 5 from the project's root::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
     --Mdir build/tb/obj -o hadar_dce_tb --top-module hadar_dce_tb \
     rtl/dce_pkg.sv rtl/*.sv sim/*.sv tb/dce_tb_if.sv tb/dce_tb_pkg.sv \
     tb/dce_bench_pkg.sv tb/dce_tests_pkg.sv tb/hadar_dce_tb.sv
   build/tb/obj/hadar_dce_tb +test=workload +period_ns=1

The bench's procedures live in classes because Verilator inlines every task
of a module into its caller, which made the bench's single process take
minutes to compile. A run passes when the last line it prints before the
simulator's closing report is ``BENCH PASS``.

What the bench leaves unchecked
-------------------------------

* Scan mode and the scan chains. scan_en stays 0 and scan_in 0.
* The exact cycle of the last read of a half. The bench bounds it by the
  start of the layer's last round, so a fill that opens early within that
  round shows only if it corrupts a result.
* Whether a cut-off command took effect is read from STATUS and accepted
  either way. The held write after rst_cfg_n is checked against an
  acknowledge within 3 cycles of the first edge out of reset, so a request
  taken one or two edges late passes unseen.
* Commands answered CORE_RESET up to four clk_cfg periods after the core
  left reset are accepted, one period more than the manual allows, because
  the bench does not know at which edge the port's synchronizer resolves.
* The timing bound uses the START acknowledge in place of its effect, which
  loosens it by up to 12 clk_cfg cycles when the START comes last.
* Performance beyond the workload figure. The bench does not require a slab
  to finish while another layer runs, only to begin.
* Metastability. Synchronizers resolve in a fixed cycle in simulation, so a
  flop that resolves a cycle late is not exercised.

Bank partition testbench
------------------------

The bench ``dce_bank_tb`` in tb/bank/ drives the bank partition on its own,
so that inputs the top never separates, the stall bit of each generator
above all, can be driven independently. Its expectations come from the bank
mapping, the schedule, the arbitration loop and the latency table of the
specification, and from the documented behaviour of the reference model
(model/dce_model.py), written again in SystemVerilog. It does not look
inside the design and calls no other language.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - tb/bank/dce_bank_ref_pkg.sv
     - the layer class (slab, bank mapping, the step of each job) and the
       round class with the schedule's classes
   * - tb/bank/dce_bank_bench_pkg.sv
     - fill sender, round sender, stall drivers, the reference model of the
       arbitration loop and the output checks
   * - tb/bank/dce_bank_tests_pkg.sv
     - the runs
   * - tb/bank/dce_bank_if.sv, tb/bank/dce_bank_tb.sv
     - the port signals, the clock and the input registers, and the top
       with the instance ``dut``

clk_core runs at the period given by ``+period_ns``. The bench sets the
inputs of each cycle, rst_n included, at the rising edge before it, and the
interface applies them at the falling edge with nonblocking assignments. As
in the top bench, no port is written from a class through the virtual
interface. The senders keep to the partition interface: a fill beat goes out
only when the fill_ready sampled in the previous cycle was high, the fill
descriptor stays static from fill_start to fill_done, and a round is sent
only after the round_start of the round before it. Except in the workload
run, the descriptor and data inputs carry random values whenever they are
not valid or not held.

The model runs three cycles behind the outputs. A stall driven in cycle k
reaches the loop in cycle k+1, and a step granted in cycle n appears at the
step outputs in cycle n+3. For each cycle the model forms the five requests,
grants each bank round robin with a pointer a bank that starts at
generator 0 after reset and moves to just past the winner, and advances the
generators that were granted or had no read. Fill writes are left out of the
model, since in the base revision they never take a bank that a read wants.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - basis in the specification
   * - step_valid of each tile equals the model's advance of its generator
       in every cycle, so every grant is checked in its cycle
     - Arbitration loop, Stalls, Latency
   * - every step carries the tap, the voxel offset (not checked on pad
       steps), step_pad and step_first of its place in the job, and
       step_data equals the slab's voxel at the mapped address of the
       source, or zero for a step without a read
     - Bank mapping, Where a read lands, Steps and padding
   * - round_done comes in the cycle of the round's last step, and a
       round_start comes for every round sent, at least two cycles after
       its round_valid and no later than its first step
     - Partition interfaces
   * - a queued round begins in the cycle after the last grant of the round
       before it when the layer fields are the same, and one cycle later
       when they differ; a round sent to an idle bank begins within 8 cycles
     - Steps and padding, Partition interfaces
   * - fill_done comes once for each slab, at least two cycles after its last
       beat; with no reads, fill_ready stays high after the writer's first
       fall at the start of the slab, that fall lasts at most 32 cycles, and
       fill_done comes within 8 cycles of the last beat
     - Requesters, Partition interfaces
   * - step_valid and round_done stay low from a reset edge to three cycles
       after it, and fill_ready, round_start and fill_done are low in reset
     - Clocks, resets and modes
   * - every slab and round sent has completed by the end of the run
     - Stalls

A mismatch prints the tile, class, tap and step with the expected and
received values and ends the run with ``BENCH FAIL``. Waits for a fill, a
round_start or the end of a round have deadlines that name what they waited
for, and a watchdog ends a run after 200,000 cycles.

Runs
~~~~

The runs are the plusargs entries of designs/dce_bank.json. Each run also
fails when it did not reach the case it is named after, for example a stall
run without two reads of one bank in one cycle.

.. list-table::
   :header-rows: 1

   * - run
     - drives
   * - ``+test=workload``
     - the sustained workload as the top sends it (16 x 16 x 8 at dilation 2,
       4 outputs, both halves), the slab with no gaps, the rounds queued and
       no stalls; prints ``FIGURE macs_per_cycle``
   * - ``+test=stall_one +generator=N``
     - four layers, three of them at dilation 1, with generator N alone
       stalled in bursts of 1 to 40 cycles and now and then for 60 to 200
       cycles, so that it falls a sweep or more behind
   * - ``+test=stalls +seed=N``
     - random layers, most at dilation 1, with every generator stalled on its
       own at rates and burst lengths that change every 200 to 800 cycles
   * - ``+test=fill_meets_reads``
     - slabs streamed into one half while a layer reads the other, and a slab
       whose fill_start follows the last beat of the slab before it, with the
       same descriptor, while that slab's last writes are refused by reads
   * - ``+test=dilation``
     - nine layers at dilation 1, 2 and 4 in both halves and either half,
       with padded sweeps of 1 and 6 voxels, odd class extents and empty
       dilation-4 phases
   * - ``+test=reset``
     - a three-cycle reset with a round running, the next round queued and a
       slab half written, then a fill_start and a round_valid in the first
       cycle after it, and a one-cycle reset of an idle bank followed by a
       fill_start in the first cycle
   * - ``+test=rounds``
     - short layers whose rounds are sent both queued and to an idle bank,
       layer changes with the next round queued, and all four generators
       stalled at once across round ends
   * - ``+test=random +seed=N``
     - random layers, halves, stall rates, fill gaps and round timing

The workload figure of this bench counts the layer's MACs over the cycles
from the first fill beat to the last step at the bank's outputs, so it
leaves out the tiles and result collection. It reads 119.04.

The bench is built and run from the project's root::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
     --Mdir build/bank_bench/obj -o dce_bank_tb --top-module dce_bank_tb \
     rtl/dce_pkg.sv rtl/dce_sync2.sv rtl/dce_clock_gate.sv rtl/dce_bank*.sv \
     rtl/dce_sram_256x128.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv \
     tb/bank/dce_bank_ref_pkg.sv tb/bank/dce_bank_bench_pkg.sv \
     tb/bank/dce_bank_tests_pkg.sv tb/bank/dce_bank_if.sv tb/bank/dce_bank_tb.sv
   build/bank_bench/obj/dce_bank_tb +test=workload +period_ns=1

What the bank bench leaves unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The step fields while step_valid is low, and step_voxel on pad steps. The
  specification gives neither.
* The cycle of each fill write, the fill queue's fill level, and the
  writer's setup at the start of a slab, of which only the bound above is
  checked.
* The exact cycle of round_start and of the first step of a round sent to an
  idle bank, which the specification does not give.
* Rounds whose four classes are not all different, which the schedule never
  sends.
* Scan mode. scan_en and scan_in stay 0.

ECO revision
------------

The ECO engine is judged with the same bench on the patched RTL (eco/tb.patch,
signoff/hadar_dce_eco.toml). A fill write that wins over reads delays the
generators that read its bank, so in that bench three timing checks become
lower bounds where an activation beat was accepted less than 16 cycles before
the round or layer began, or during it: the cycles between a round's first
and last beats, the gap between two rounds' first beats (27 sweeps), and the
layer's bound after its last input event. The specification gives no bound on
the added cycles. Every result is still checked. On the ECO RTL the base bench
failed test=dilation and test=overlap on the round gap (651 cycles against
648, and 221 against 216), and the patched bench passes all 15 items
(signoff run signoff/hadar_dce_eco.toml --only lock,design,bench).

Surviving mutants
-----------------

Sign-off draws 30 mutants over all modules and 20 more in control logic.
The survivors of the last draws, each read against the specification, are
listed here with the reason that no run reaches them. None has a test yet
that could fail on it.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - reason
   * - hadar_dce
     - loader credit ``send && targets[g]`` for tile 0
     - the tiles that share an output pair run in step, and the loader sends
       only when every tile of the pair has a credit, so tile 1's count bounds
       tile 0's writes; what is left is a weight beat one cycle later, which
       no requirement constrains
   * - hadar_dce
     - reset value of the loader's word counter
     - the counter is read only while loading is set, which only the start
       pulse sets, and that pulse clears the counter in the same cycle
   * - hadar_dce
     - inverted write clock of a tile's partial-sum register file
     - the write lands half a cycle early with the same registered values; it
       matters only for a read and a write of one word in one cycle, which
       the padding rules out
   * - hadar_dce
     - a generator's carry bit at the first step
     - it matters only when dx = -1 applies at u = 0, a step outside the slab
       that issues no read
   * - hadar_dce
     - reset OR on the requantizer's product gate
     - the register behind it has no reset and is used only once reloaded
       while valid
   * - hadar_dce
     - the fill writer's load stuck at 1
     - the top starts a slab only after the previous fill_done, so the loaded
       extent equals the pending one
   * - dce_tile
     - weight buffer enable stuck on
     - it adds reads in idle cycles, and no shadow register loads their data
   * - dce_tile
     - bit 38 of the requantizer's limit mask
     - the largest product, 7,077,888 x 65,535, is below 2^39, so bits 39 and
       up always equal the sign
   * - dce_tile
     - the requantizer's layer gate always open
     - the layer fields change only at a layer start, so loading them every
       cycle gives the same values
   * - dce_tile
     - inverted read clock of a partial-sum register file
     - one file is never read in two cycles running, since voxels alternate
       between the two files
   * - dce_tile
     - shadow word 3's gate inverted
     - the RAM keeps its read data until the next burst, and sweep starts are
       at least 8 cycles apart
   * - dce_tile
     - reset OR removed, or a gate always open (two mutants)
     - the registers behind those gates have no reset and are used only when
       valid
   * - dce_bank
     - ``~rst_n`` stuck at 0 in fill entry 0's clock gate (control)
     - entry 0 has no reset and is always written before it is read; only the
       write data at the SRAM pins during reset differs
