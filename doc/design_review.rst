Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
now in the specification and the test or run that covers it. Rows DR-1 to
DR-11 come from the review of the first plan, and rows SR-1 to SR-4 from a
second review of the plan that read it without running anything.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The slab limit was stated in voxels, but a bank holds one parity
       class. An 11 x 11 x 8 slab puts 144 words of one class into a
       128-word half, and odd extents make the classes unequal, so the
       generators leave lockstep.
     - serious
     - Extents are even, from 2 to 32, and (X/2)(Y/2)(Z/2) is at most 256
       words a bank, or 128 for a slab in one half. The register port
       answers any other LOAD with ILLEGAL.
     - Bench run test=limits: 128, 129, 256 and 257 words a bank in one
       and both halves, an odd extent, extents 0 and 34.
   * - DR-2
     - res_tready falls during a last-tap sweep, and the grants in flight
       deliver 8 to 12 more beats than a two-entry skid buffer holds.
     - serious
     - A result FIFO for each tile, deeper than the results that can
       arrive after its stall is raised, and a registered stall bit for
       each generator.
     - Bench run test=backpressure: res_tready dropped in every cycle
       position of a last-tap sweep, every result checked.
   * - DR-3
     - An overlapped fill and weight load had no descriptor of their own,
       so the next slab was stored in the running layer's order and a
       later layer's weights overwrote a waiting layer's half.
     - serious
     - Two layer slots, each with its descriptor, state and halves. The
       streams serve the oldest LOADING slot with its own descriptor and
       keep tready low until the half they write is free.
     - Bench run test=overlap: back-to-back layers of different dilation
       with half slabs, the next two layers' fills and weights streamed
       early.
   * - DR-4
     - After an odd number of commands, rst_core_n alone released the edge
       detector with the synchronizer at 1, which started a layer nobody
       gave. Other parities lost a command, and rst_cfg_n alone started
       from a cleared shadow set.
     - serious
     - The edge detectors load their synchronizer's output in reset, each
       domain's reset crosses and clears the other side of the handshake,
       the port answers CORE_RESET while the core is in reset, and both
       resets last at least 50 ns.
     - Bench run test=reset_sweep: each reset alone and both together at
       the minimum length in every cycle of the crossing, from odd and
       even command counts and a random start state, then an access.
   * - DR-5
     - A synchronous reset missed registers behind a closed clock gate, so
       the result buffer's valid flags survived a reset with res_tready
       low.
     - serious
     - Every clock gate wrapper ORs the domain's synchronized reset into
       its enable.
     - Bench run test=core_reset (reset during a result burst stalled by
       res_tready), and the four-state Icarus run, which starts with every
       gate closed.
   * - DR-6
     - The functional ECO's 40 ps reserve was below two gate levels at SS,
       and the grant also drives the bank address path.
     - serious
     - The ECO's win is registered a cycle early as a one-hot a bank, which
       adds one gate level, and the base loop keeps at least 100 ps of
       setup slack at SS at the generator and bank address registers.
     - Run: the loop report (flow/loop_report.tcl) at placement and after
       routing, for the plain, restructured and ECO forms. Routed
       restructured form, first routing (runs/first_routed.rst): +89.3 ps at
       the generator registers, short of the 100 ps. Since the flow keeps
       100 ps on the loop's registers (doc/timing.rst), routed with the
       routed hold stage (runs/full_pass.rst): +120.5 ps at the generator
       registers and +216.1 ps at the bank address registers.
   * - DR-7
     - With 4 output channels a schedule that changes pairs between rounds
       needs 216 weight words a tile, more than a 128-word half.
     - minor
     - Each tile keeps one output pair for the layer, and round r gives
       tiles 0 to 3 the classes r, r+4, (r+1) mod 4 and 4+((r+1) mod 4).
     - Bench run test=workload checks every result and the result order.
   * - DR-8
     - An address registered at the end of cycle n is sampled by the macro
       at the end of n+1, so its word appears in n+2, not n+1.
     - minor
     - The latency table: address register n+1, read and crossbar n+2, tile
       input n+3, multiply n+4, within the limit of n+6.
     - The reference model at cycle level, the bench's layer timing check,
       and the loop report on the address registers.
   * - DR-9
     - A 10% derate on the typical-only SRAM views is below the kit's own
       TT-to-SS cell slowdown of 1.40 to 1.49.
     - minor
     - The macros are derated by the kit's cell ratios (doc/timing.rst),
       and figures that rest on them are marked as estimates.
     - Run: SS timing of the read and crossbar stage with that derate
       (flow/memory_report.tcl). Routed (runs/full_pass.rst): +169.5 ps
       from a bank's read data through the crossbar to step_data, and
       +378.4 ps from the tile's partial-sum file, estimates on the typical
       views (first routing: +129.9 ps in the bank).
   * - DR-10
     - With only MY mirroring, one pair of tiles had its activation pins 74
       um or more from the crossbar.
     - minor
     - Tiles at MY, R0, R180 and MX, with the step pins on the tile's west
       edge near its south end.
     - CI floorplan check: pin sides and orientation of each instance.
   * - DR-11
     - 340 x 224 um is 1.518:1.
     - minor
     - 340 x 227 um as the first estimate, set again from the first
       synthesis.
     - The outline goal joins the limits at RTL freeze. Measured: engine
       351.864 x 234.360 um (1.5014:1), tile 89.208 x 100.440 um, bank
       150.984 x 212.760 um (runs/first_routed.rst, runs/full_pass.rst);
       the bank stands 0.216 um east of the middle, on the tracks' grid.
   * - SR-1
     - With one stall for all generators, the ECO revision can hang. At
       dilation 2 a paused fill whose forced writes all fall in banks 0 to
       3 costs generators 0 and 2 steps while 1 and 3 run ahead, their
       results fill the FIFO, and the stall stops the tiles whose bytes
       the next beat waits for.
     - serious
     - A result FIFO and a stall bit for each tile and generator, so a
       full FIFO stops only the generator that is ahead.
     - The pipeline model with per-generator stalls (deadlock check), and
       the ECO revision's bench run with generators pushed out of step.
   * - SR-2
     - With a 4 x 4 x 4 slab a sweep lasts 8 cycles, in which the tile
       reads four weight words for the next tap, while the next layer's
       weights arrive back to back on the single-port weight buffer. If
       writes win, taps start with old weights, and if reads win, writes
       are lost.
     - serious
     - A four-entry weight write queue in the tile with a credit for each
       entry in the loader, reads first, and every sweep padded to at
       least 8 steps.
     - Bench run test=overlap, with the next layer's weights streamed while
       a layer with 8-step sweeps runs.
   * - SR-3
     - rst_core_n alone for 30 ns, after an odd number of commands, lets the
       port clear its command toggle so late that the cleared value passes
       the core's synchronizer after the core has left reset, which starts
       a command nobody gave. It happens only at some clock phases.
     - serious
     - The minimum length of rst_core_n is five clk_cfg periods (50 ns),
       which covers the port's capture, the clear, the core's synchronizer
       and a late-resolving flop.
     - Bench run test=reset_sweep over all phases of the crossing.
   * - SR-4
     - The port accepted a command at a clk_cfg edge at which the core was
       already in reset but not yet seen to be, and acknowledged it, so the
       command was lost.
     - serious
     - A command is acknowledged only after the core's answer has returned,
       with the core's code. If the port sees the core reset first, it
       finishes the access with CORE_RESET.
     - Bench runs test=core_reset and test=reset_sweep.
   * - CL-1
     - Flat timing at SS on the routed engine of RTL 2fa3ae3 missed setup by
       20.1 ps from the core reset synchronizer through u_tile0/rst_n to
       the tile's weight clock gate enable. The synchronizer's output
       crossed the engine in 390 ps of wire and buffers before the tile's
       341 ps inside, and the tile's view read the path as met.
     - serious
     - One registered copy of the synchronized core reset for the top and
       one placed beside each partition's rst_n pin, so the core reset acts
       from the fourth clk_core edge after rst_core_n changes (RTL change
       after freeze).
     - make flat-SS on the routed engine, which passes (release run,
       runs/release.rst: +12.2 ps, across partitions +42.2 ps), and the top
       bench's reset runs (test=core_reset, test=reset_sweep, test=limits)
       against the interface's fourth-edge rule, which pass.
   * - CL-2
     - The top's rtl check found four registers that synthesis folds to
       constants (round_class bits 5 and 11, the last-beat bit 0, and the
       result queue's last-beat entries, kept as one 20-bit register without
       their always-one bits), so it compared 16 points on random cycles,
       6 of which never changed.
     - minor
     - The constant bits are assigned, not registered, and the queue's two
       entries are named apart (RTL change after freeze).
     - Sign-off's rtl check with no [[retimed]] entry, which passes at
       hadar_dce (release run, runs/release.rst).
   * - CL-3
     - The first rebuilds of the top with views that carry the derates and
       a 150 ps input edge (runs/closure.rst, runs 10 and 11) missed setup
       at three places: -110.9 and -95.2 ps at the sequencer's descriptor
       clock gate enables after the hold stage, through 861 ps of buffered
       wire from the top's one reset copy; -127.6 ps at u_bank/round_extent[5]
       in a scratch run, where the slot select reached the bank's round
       inputs without a register; and -345.9 ps at u_tile3/layer_wgt_half
       after global routing, where one layer clock gate served the registers
       of all four tiles and its gated tree crossed the bank.
     - serious
     - A reset copy for each unit of the top, placed at the centre of its
       loads; the round fields registered at the start of the run; each
       tile's own copy of layer_start, layer_wgt_half and its multipliers and
       shifts, behind a clock gate of its own and placed beside the tile
       (RTL change after freeze). The engine's ports see no change: every
       unit leaves reset at the same edge as before, the bank reads the
       round fields only with round_valid, eight cycles or more after the
       run starts, and the tiles' fields load at the same edge as before.
     - The top bench's 15 runs and mutants on the changed RTL (pass), and
       the rebuilt top's setup at global routing and sign-off
       (runs/closure.rst).
   * - CL-4
     - Two STARTs answered OK could hang the engine in both revisions. A
       slot loaded second that shares an activation or weight half with
       the slot loaded first waits for that half until the first slot's
       layer has run, and layers run in START order; with the second slot
       STARTed first, each layer waited for the other (STATUS 0x037, no
       result until rst_core_n).
     - serious
     - START of such a slot, while LOADING, is answered STATE until the
       other slot's START is accepted or its layer runs (RTL change after
       freeze, dce_sequencer). Layers still run in START order.
     - Bench run test=start_order (the activation half, the weight half,
       both with the first slot LOADING, and no half shared) and
       test=limits, which fail on the RTL before the change and pass after.

ECO review
----------

The ECO change (eco/rtl.patch) was reviewed from the specification and the
patch alone. Six cases were worked cycle by cycle through the patched arbiter
in a directed simulation: a fill write refused across a generator stall, a
fourth refusal in the cycle in which a read job ends, a reset in the middle
of a count, two fill writes to one bank back to back, a fill write and a read
of the same word in one cycle, and the next job's first cycle while a count
runs. The patched arbiter agreed with the specification in every case. The
grant order of the same-word case was checked, and the word that the read
returns was not, since that depends on the bank's data path. The timing of the
added gate level was not part of the review.

The arbiter was also proved by k-induction against a reference written from
the specification (make eco-proof, eco/arbiter_proof.sv): the grants and the
bank enables equal the reference's in every cycle, reset cycles included,
and no fill write is refused a fifth time, under the assumptions that every
read and the write name one bank and that the fill writer holds its head
write until it is granted. The proof rejects a win after three refusals and a pointer that
moves in a win cycle (both planted in the same target).

No fault was found. Four places where the specification was silent or loose
were closed in the specification.

A second form of the patch, which masks each generator's request ahead of
the compare, was reviewed in the same way, with random runs of up to nine
million cycles beside the six cases. No functional fault was found. The
review showed that the mask lies in series ahead of the compare and the
winners, so the bank's grant gains five gate levels where the plan reserves
one. That form was not taken (runs/eco_gates.rst).

.. list-table::
   :header-rows: 1

   * - id
     - finding
     - severity
     - fix
     - test
   * - ER-1
     - The specification did not say that the arbiter relies on the fill
       writer holding its head write until it is granted. A write withdrawn in
       its win cycle spends the win on refused reads, and a write presented
       again counts from 0, so it could be refused eight times.
     - minor
     - The rule and its consequence are stated in spec Fill write age. The
       fill writer does hold its write (Fill writer timing).
     - make eco-proof, whose assumption is this rule; the ECO bench's fill
       grant checks in every cycle (eco/README.md).
   * - ER-2
     - Grants in a cycle with rst_n low were not described. They are formed
       from the registers as they stand, so a win acts in a reset cycle, and a
       fourth refusal in one registers no win.
     - minor
     - Stated in the rst_n row of Requests that meet. The base revision
       grants in reset cycles in the same way.
     - make eco-proof, which includes reset cycles; the ECO bench's reset
       run.
   * - ER-3
     - The specification said that the age's carry over a job's end cannot
       be seen at the bank's ports. That holds at a round's end with every
       generator in step, but a lagging generator can read the bank in the
       cycle after another generator's last step and be refused by a win
       registered there.
     - minor
     - The paragraph after Requests that meet states both.
     - The ECO bench's out_of_step run (SR-1), which drives generators out of
       step and checks every result.
   * - ER-4
     - fill_win is a copy of write_bank, so at most one bit is set only
       while the fill writer names one bank, which no port rule stated.
     - minor
     - The fill_win row names it as a copy of the one-hot write_bank.
     - make eco-proof, which assumes a one-hot write_bank and proves at most
       one win bit.

