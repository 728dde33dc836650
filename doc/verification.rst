Top-level verification
======================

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
     - the port signals and a model of each reset synchronizer, which tells
       the bench at which edge a reset acts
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
   * - act_tready, wgt_tready and res_tvalid stay low from the third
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

The runs are the plusargs entries of design.json. The twelfth entry is kept
for counterexamples of the protocol models. Findings are those of the design
review (doc/design_review.rst), and counterexamples those of the model check
(doc/model_check.rst).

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
       rounds, and one layer whose last round is held back for 400 cycles
     - every result, no loss or repeat, and DONE not counting the held
       layer
     - DR-2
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
       slot and a second START, writes to read-only and unmapped registers,
       2 x 2 x 2 layers with misplaced tlast
     - each response code, ACT_TLAST and WGT_TLAST set and cleared by
       CLEAR, results unchanged by tlast faults
     - DR-1
   * - ``+test=core_reset``
     - rst_core_n alone for 200 ns, then for 50 ns during a fill, during a
       weight load, while a layer runs and while a result burst waits on
       res_tready low
     - STATUS shows the reset, commands from the third clk_cfg edge are
       answered CORE_RESET until the port sees the core out of reset and OK
       afterwards, slots FREE, DONE and flags cleared, descriptors kept,
       streams idle, and a full layer afterwards
     - DR-5, SR-4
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
