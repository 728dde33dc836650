Hadar-DCE specification
=======================

Hadar-DCE computes one 3x3x3 INT8 convolution layer at a time over a slab of
up to 2,048 voxels held on chip, with 16 input channels, 2 or 4 output
channels and a dilation of 1, 2 or 4. Every voxel of the slab gets an output,
and taps that fall outside the slab read zero. Four tiles of 32 multipliers
give a peak of 128 multiply-accumulates (MACs) a cycle at 1.0 GHz. The engine
is built in ASAP7 as a top (``hadar_dce``), one bank partition (``dce_bank``,
instance ``u_bank``) and one tile partition (``dce_tile``) placed four times
(``u_tile0`` to ``u_tile3``).

What is seen at the ports and registers is specified in the interface
manual (doc/interface.rst). This document is the implementation plan: the
data flow, memories, mapping, schedule, pipelines, partition interfaces,
clocking, resets, floorplan and the derivation of the main sizes and margins.

Data flow
---------

The fill writer in ``dce_bank`` takes the slab from the activation stream,
one voxel of 16 channels a beat, and writes it into eight activation banks
under the mapping given below. The sequencer in the top splits the layer into
rounds. In a round each of the four address generators sweeps one job: one
tile's work on one parity class for one pair of output channels. A generator
issues one step a cycle. A step reads one word, or no word where the tap lies
outside the slab. The arbiter grants one access a bank a cycle, and the
crossbar returns each word to its tile. The tile multiplies the 16 channels
by the current tap's weights for its two output channels, adds the sums into
32-bit partial sums, and on the last tap requantizes them to INT8 and sends
them to result collection in the top, which forms the result stream.

Terms
~~~~~

Slab
   The input volume of one layer, with extents X, Y and Z in voxels.
Parity class
   The voxels whose coordinates have one parity, c = 4*(z mod 2) +
   2*(y mod 2) + (x mod 2). Class c is stored in bank c.
Class coordinates
   u = x div 2, v = y div 2, w = z div 2, with class extents U = X/2,
   V = Y/2 and W = Z/2. Every class holds N = U*V*W voxels.
Tap
   One of the 27 kernel offsets (dx, dy, dz), each in {-1, 0, 1}, numbered
   t = 9*(dz+1) + 3*(dy+1) + (dx+1). Output voxel (x, y, z) reads input
   voxel (x + D*dx, y + D*dy, z + D*dz) at dilation D.
Sweep
   One tap of one job: one step for each voxel of the class, in word-address
   order, padded with idle steps to at least MIN_SWEEP (8) steps.
Job
   27 sweeps, taps 0 to 26 in order, for one class and one output pair.
Round
   Four jobs, one a generator, on four different classes.

Slab limits
~~~~~~~~~~~

Extents are even, from 2 to 32, so that the eight classes are equal. A slab
that takes both activation halves has N at most 256, and one that takes one
half has N at most 128. The register port rejects any other descriptor, as
the interface manual states. The limits follow from the bank: a bank holds
one class, so a class must fit in the words that the slab may use.

Bank mapping
~~~~~~~~~~~~

Voxel (x, y, z) is written to bank c, its parity class. Within the bank the
word address is ``base + o``, where base is 0 for the low half and for a slab
that takes both halves, and 128 for the high half. The offset o orders the
voxels by dilation phase, so that each phase of the layer's dilation is a
dense sub-lattice:

* At dilation 1 and 2, o = u + U*(v + V*w). At dilation 2 a bank holds
  exactly one phase.
* At dilation 4 a class splits into eight phases by the parities
  (pu, pv, pw) = (u mod 2, v mod 2, w mod 2), numbered q = pu + 2*pv + 4*pw.
  Phase q has extents Uq = (U + 1 - pu) div 2, Vq = (V + 1 - pv) div 2 and
  Wq = (W + 1 - pw) div 2, and o = B(q) + (u div 2) + Uq*((v div 2) +
  Vq*(w div 2)), where B(q) is the sum of the sizes Uq*Vq*Wq of the phases
  numbered below q. Phases of size zero are skipped.

The mapping is the same for every class, so all four generators of a round
see the same address pattern.

Where a read lands
~~~~~~~~~~~~~~~~~~

At dilation 2 and 4 an offset of D*dx keeps the parity, so a read stays in
its own class's bank. At dilation 1 a tap moves the read to bank c XOR m,
where m has bit 0 set for dx not 0, bit 1 for dy not 0 and bit 2 for dz not
0. The four generators of a round work on four different classes and the
same tap while they stay in step, so their reads fall in four different
banks. Reads collide only when the generators fall out of step: when a stall
stops some of them, when a fill write wins a bank (functional ECO) or when a
round crosses a tap boundary unevenly. The arbiter resolves every case in one
cycle.

Schedule
--------

Rounds
~~~~~~

Each tile keeps one output pair for a whole layer, so one weight half of 108
words holds a layer. With 4 output channels, tiles 0 and 1 take pair 0
(channels 0 and 1) and tiles 2 and 3 take pair 1 (channels 2 and 3). With 2
output channels all four tiles take pair 0.

.. list-table:: Classes of round r, by tile
   :header-rows: 1

   * - output channels
     - rounds
     - tile 0
     - tile 1
     - tile 2
     - tile 3
   * - 4
     - r = 0 to 3
     - r
     - r + 4
     - (r + 1) mod 4
     - 4 + ((r + 1) mod 4)
   * - 2
     - r = 0 and 1
     - 2r
     - 2r + 4
     - 2r + 1
     - 2r + 5

The four classes of a round are always different, so the four generators
start in four different banks. A voxel's two output pairs leave in different
rounds, as the result stream's format states.

Steps and padding
~~~~~~~~~~~~~~~~~

A sweep has max(N, MIN_SWEEP) steps. The first N are the class's voxels in
word-address order and the rest are idle (pad) steps, which read nothing and
change no partial sum. MIN_SWEEP is 8 for two reasons. The partial-sum
read-modify-write loop in the tile needs the next read of a voxel to come at
least four steps after its write-back, and the tile reads the next tap's four
weight words from its single-port weight buffer during each sweep, with
queued weight writes taking the cycles left over.

The four generators of a round start together. A generator that reaches the
end of its job waits until all four have ended, and the next round then
starts in the same cycle for all four. A round therefore starts in step even
after stalls have pushed the generators apart. A generator that waits for the
round presents nothing, and this bounds the read wait (Read wait).

Sustained workload
~~~~~~~~~~~~~~~~~~

A full slab (16 x 16 x 8, N = 256) at dilation 2 with 16 input and 4 output
channels has 2,048 x 27 x 16 x 4 = 3,538,944 MACs, which is 27,648 cycles at
the peak of 128 MACs a cycle. The fill takes 2,048 cycles and cannot overlap
a slab that takes both halves. At 115 MACs a cycle the layer may take 30,773
cycles from the first activation beat to the last result beat, so all other
overhead must stay within 1,077 cycles. The design spends it on the fill
completion and layer start (about 30 cycles), the weight prefetch before the
first step (8 cycles), round changes (none, since rounds are queued) and the
drain from the last step to the last result beat (about 20 cycles), about 60
cycles in all. The layer then takes about 29,754 cycles, which is 118.9 MACs
a cycle with the stream sources and the result sink never stalling (the
reference model's figure, ``python3 model/dce_model.py workload``). The weights of the layer stream in during
the fill. The testbench's workload run prints ``FIGURE macs_per_cycle``.

Arbitration loop
----------------

Requesters
~~~~~~~~~~

Five requesters present at most one bank each a cycle: generators 0 to 3 and
the fill writer. For each bank the arbiter grants reads round robin among
the generators that want it. Each bank has its own pointer, which moves to
just past the winner. The fill write is granted only in a cycle in which no
read wants its bank (base priority). A granted or read-free generator
advances its counter (voxel, then tap) in the same cycle, and a losing one
presents the same request on the next cycle. A stalled generator presents
nothing and does not advance.

Plain and restructured forms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from the five requests' banks through the conflict compare and
the round-robin grant to every generator's counter advance, in one cycle. It
was first written plainly, with the bank and the in-slab test computed from
the counter in the cycle of the request, and then restructured. In the
restructured form each generator holds in registers the bank, word address
and in-slab flag of its current request and of the next one, and computes
the one after that a cycle early. The next requests hold their word
address as a sum and a carry, which are added when the request becomes the
current one. The loop is then the registered one-hot
banks, the compare, the priority select and the advance mux. Both forms give
the same grants in the same cycles. The placed slack of each form is
recorded in runs/ and in the hand-off.

Global margins
~~~~~~~~~~~~~~

The base loop keeps at least 100 ps of setup slack at SS at the generator
registers and at the bank address registers, so that the functional ECO can
add one gate level to each bank's grant. The loop report (flow/loop_report.tcl)
prints this slack in every run.

Stalls
~~~~~~

Result collection holds one FIFO for each tile and a stall bit for each
generator. A full FIFO stops only the generator whose tile is ahead, so
tiles that are behind keep delivering and every result beat, which needs a
byte pair from each tile, can form. A single stall for all four generators
would hang the ECO revision, in which a fill write can hold back one
generator while the others reach their last tap.

Read wait
~~~~~~~~~

The read wait is the number of times one request is refused. Cycles in which
its generator is stalled present nothing and are not counted.

A read is refused when another generator is granted its bank or, in the ECO
revision, when a fill write wins the bank. Round robin alone does not bound
the wait. The pointer of a bank moves past a generator that is stalled, so a
generator whose stall bit is high between its presentations can lose every
time it presents, for as long as the others keep reading the bank. The round
bounds the wait instead. A generator with a refused read has not ended its
job, so the round cannot end, and the other generators can take the bank only
for the steps left in their own jobs.

In the base revision generator g+1 (mod 4) wins over a read of generator g
only while the pointer points at g+1. The pointer gets there only at reset or
when g wins, so that can happen at the first refusal of a read only. Every
later refusal is a grant of the bank to generator g+2 or g+3 and uses up one
of their steps. A read is therefore refused at most 1 + S2 + S3 times, where S2
and S3 are the steps left in the jobs of g+2 and g+3 at its first refusal.

In the ECO revision a fill win refuses the read too, and the pointer stays. A
fill write is refused only in a cycle in which a read is granted its bank, and
it wins after four refusals. During one read wait there is at most one win
that counts refusals from before the wait, and one more for every four grants
of the bank to the other generators. A read is then refused at most 2 + S2 +
S3 + floor((S1 + S2 + S3)/4) times, with S1 the steps left in the job of g+1.

.. list-table:: Read wait bound with full jobs of S steps
   :header-rows: 1

   * - revision
     - refusals
     - at N = 256 (S = 6,912)
   * - base
     - 2S + 1
     - 13,825
   * - ECO
     - 2S + 2 + floor(3S/4)
     - 19,010

A job has 27 sweeps of max(N, MIN_SWEEP) steps, so S is at most 6,912.

No read waits past the end of its round, so no generator starves. Within a
round the arbiter is not fair. A generator whose stall bit is high between its
presentations can lose its bank at every presentation for most of the other
jobs, and whether result collection can stall a generator in step with its
losses is not known. The messages model reaches these bounds exactly with two
and three generators, and the count above carries them to four
(doc/model_check.rst).

Fill wait
~~~~~~~~~

The fill wait is the number of times one fill write is refused. In the base
revision a fill write is granted only in a cycle in which no read wants its
bank, so its wait has no bound. At dilation 2 and 4 a generator reads only the
bank of its own class, and a fill write into that bank is refused in every
cycle of the generator's sweeps in which it is not stalled, for the rest of
its job. The requirements accept this for the base revision.

The functional ECO bounds the fill wait at four refusals. The win bit of a
bank is set at the end of the cycle in which a write is refused for the
fourth time, and in the next cycle the write is granted and every read of
that bank is refused and presented again. The bank's pointer does not move in
that cycle.

Latency
-------

.. list-table:: Read pipeline
   :header-rows: 1

   * - cycle
     - stage
     - where
   * - n
     - request, compare, grant, counter advance
     - dce_bank
   * - n+1
     - bank address register beside each macro, sampled by the macro at the
       end of n+1
     - dce_bank
   * - n+2
     - SRAM read, 8-to-4 crossbar, bank output register
     - dce_bank
   * - n+3
     - channel crossing, tile input register
     - top channel, dce_tile
   * - n+4
     - operand register, multiply starts
     - dce_tile

A granted read must reach the multipliers by n+6; the design uses n+4. A step
without a read sends a zero word with the same latency, so the tile sees
every step in order. The address mux and the wire to the macro pins lie
outside the one-cycle loop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - wrapper
     - count
     - organisation
   * - activation bank
     - fakeram_256x128 (1RW)
     - dce_sram_256x128
     - 8 in dce_bank
     - 256 voxels of 16 channels, two halves of 128 words
   * - weight buffer
     - fakeram_256x64 (1RW)
     - dce_sram_256x64
     - 1 a tile
     - two halves of 128 words, a tap is 4 words, a layer 108
   * - partial sums
     - fakeregfile_128x64 (1R1W)
     - dce_rf_128x64
     - 2 a tile
     - voxel v in macro v mod 2 at word v div 2, two 32-bit sums a word

Each wrapper has a simulation model of the project's own (sim/), since the
kit's models OR a write into the old word and the register file's model has
the wrong ports. A read whose address is sampled at the end of cycle a gives
its word in cycle a+1. The register file's read and write of one word in one
cycle never happen, because of the padding above.

The kit gives typical timing views only. They are derated by the kit's own
cell ratios between TT and the other corners, taken from the INVBUF and
SIMPLE libraries of the RVT flavour, and every figure that rests on them is
an estimate. The derivation is in the timing section below.

Weight buffer
~~~~~~~~~~~~~

Weight word 4*t + k of a half holds tap t. Word k holds output channel k div
2 of the tile's pair and input channels 8*(k mod 2) to 8*(k mod 2) + 7, with
byte j for input channel 8*(k mod 2) + j. The tile reads the next tap's four
words into a shadow register during each sweep and moves them to the
operand weights at the first step of the next sweep. At a layer start it
reads tap 0 before the first step arrives.

Weight writes from the loader wait in a four-entry queue in the tile and
take the weight buffer in cycles without a read. The loader holds a credit
for each queue entry, so no write is lost.

Partition interfaces
--------------------

Every partition port is registered inside the partition. A ready or credit
that crosses a channel is therefore seen a cycle or two late, and each
receiver holds enough queue entries to absorb the beats in flight.

dce_bank
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk_core
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 2, 2
     - scan shift enable and two chains
   * - fill_start
     - in
     - 1
     - pulse: a slab begins with the fill descriptor below
   * - fill_extent
     - in
     - 15
     - class extents U, V and W (5 bits each, 1 to 16), static while loading
   * - fill_dilation
     - in
     - 2
     - dilation code of the slab
   * - fill_base
     - in
     - 1
     - 1 for the high half
   * - fill_valid, fill_data
     - in
     - 1, 128
     - one voxel a beat, x fastest, then y, then z
   * - fill_ready
     - out
     - 1
     - high while the fill queue has at least five free entries of eight
   * - fill_done
     - out
     - 1
     - pulse: the slab's last write has been granted
   * - round_valid
     - in
     - 1
     - pulse: a round descriptor for the one-entry round queue
   * - round_class
     - in
     - 12
     - class of each generator, 3 bits each, generator 0 lowest
   * - round_extent, round_dilation, round_base
     - in
     - 15, 2, 1
     - the layer's class extents, dilation and activation half
   * - round_start
     - out
     - 1
     - pulse: a queued round has begun and the queue is free
   * - round_done
     - out
     - 1
     - pulse: all four generators have issued the round's last step
   * - gen_stall
     - in
     - 4
     - stall bit for each generator
   * - step_valid, step_pad, step_first
     - out
     - 4 each
     - a step for each tile, whether it is idle, and whether it is the
       first step of a sweep
   * - step_tap, step_voxel
     - out
     - 20, 32
     - tap (5 bits) and voxel offset o (8 bits) for each tile
   * - step_data
     - out
     - 512
     - 128-bit word for each tile, zero for a step without a read

The sender may present a fill beat in any cycle in which the fill_ready that
it samples after its own register is high, so up to four beats, the one in
the bank's input register included, can follow a falling fill_ready. The
extent fields hold U in bits 4:0, V in 9:5 and W in 14:10. The top sends the
next round only after the previous round's round_start. round_done leaves
with the round's last step, and a round whose layer differs from the running
one starts a cycle after all generators are idle.

A partition bench may rely on the following and on nothing finer:

* While step_valid is low, the other step fields carry no meaning, and on a
  pad step step_voxel carries none either. The design drives them to zero,
  except for the three cycles after a round's last step.
* A layer differs from the running one when its extent, dilation or base
  differs.
* round_start rises in the cycle of the round's first grant. With the bank
  idle, that is at most 8 cycles after round_valid.
* At the start of a slab the bank takes five beats and may then hold
  fill_ready low for up to 32 cycles before its first write (13 to 14 in the
  bank's own bench).
* The top issues the next slab's fill only after the previous fill_done. The
  bank also accepts it earlier when the descriptor is unchanged.
* The arbiter's round-robin pointers are reset by rst_n alone and carry over
  between layers, and the activation banks keep their contents through
  rst_n.

dce_tile
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk_core, rst_n, scan_en, scan_in, scan_out
     - in/out
     - 1, 1, 1, 2, 2
     - as in dce_bank
   * - layer_start
     - in
     - 1
     - pulse: a layer begins; the fields below are valid and are sampled
   * - layer_wgt_half
     - in
     - 1
     - weight half of the layer
   * - layer_qmul
     - in
     - 32
     - requantization multipliers of the tile's two channels
   * - layer_qshift
     - in
     - 10
     - right shifts of the tile's two channels
   * - step_valid, step_pad, step_first, step_tap, step_voxel, step_data
     - in
     - 1, 1, 1, 5, 8, 128
     - the tile's step stream from dce_bank
   * - wgt_wr_valid, wgt_wr_addr, wgt_wr_data
     - in
     - 1, 8, 64
     - a weight word for the write queue
   * - wgt_wr_credit
     - out
     - 1
     - pulse: a queue entry was freed
   * - res_valid, res_data
     - out
     - 1, 16
     - a result pair: channel 2p in bits 7:0, 2p+1 in bits 15:8

The top sends layer_start only when the tile holds no step of the previous
layer, and sends the layer's first round at least 8 cycles after it.

Top units
---------

The north channel holds the activation and weight stream input registers
and the weight loader. The south channel holds the register port, the
descriptor crossing, the sequencer and result collection.

Between the two channels a signal runs about 230 um past the bank, which
leaves no time for logic at either end. Every field that crosses is
therefore taken from a register at its sending end and sampled by a register
at its receiving end, so a request acts two edges after it is issued and a
completion returns two edges after its event.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - registered
   * - activation and weight stream requests (start, slot, extent, voxels,
       dilation, half, output count)
     - sequencer
     - act_input, weight_loader
     - at the sequencer's issue, and again at the receiving unit
   * - stream completions
     - act_input, weight_loader
     - sequencer
     - at the event, and again as act_complete_seen and wgt_complete_seen
   * - layer_start and the layer fields (weight half, multipliers,
       shifts)
     - sequencer
     - tiles
     - one copy for each tile, placed beside it, the fields behind a clock
       gate of the tile's own; loaded at the edge that raises layer_start,
       from the slot about to run
   * - round fields (extent, dilation, activation half)
     - sequencer
     - bank
     - loaded at the edge that starts the run, from the slot about to run,
       and held for the run, since a running slot takes no LOAD; the bank
       reads them only with round_valid, and registers them again

A stream takes no new request until the completion of the last one has
returned, so the request fields stay static while the north channel copies
them. The two-edge delay on each side adds about four cycles to the fill
completion and layer start, which lie within the 30 cycles that the
sustained workload allows for them.

Sequencer
~~~~~~~~~

The sequencer owns the two layer slots. A slot leaves FREE on a LOAD command
and becomes LOADING. The fill writer and the weight loader always serve the
oldest LOADING slot whose streams are incomplete, with that slot's
descriptor, and act_tready and wgt_tready stay low until the half that they
would write is free. A half is held by its slot from LOAD until the last step
of the slot's layer has passed the tiles, and of two slots that need one
half, the one loaded first holds it. When both streams of a slot are complete (the
bank's fill_done and the loader's last word queued), the slot becomes READY.
A READY slot with a START command runs when no layer runs, in the order of
the START commands. A LOADING slot that shares a half with the other slot,
loaded before it, can become READY only after the other slot's layer has
run, so its START is refused (STATE) while the other slot has no start
pending and is not running. Running, it sends layer_start to the tiles, the rounds
to the bank, and after the last round_done waits until the tiles hold no
step of the layer, then frees its halves and becomes FREE.

Weight loader
~~~~~~~~~~~~~

The loader writes each weight word to every tile that takes its output pair,
at word address 128*h + 4*t + k of the slot's weight half h. It presents a
word only when every tile that takes it has a credit, so all of them take it
in the same cycle.

Result collection
~~~~~~~~~~~~~~~~~

Each tile's results enter a FIFO of its own. A result beat is formed when
every FIFO holds a pair, in tile order, and the layer's last beat carries
tlast. Each FIFO raises its generator's stall while its free space is below
the number of results that can still arrive once the stall is raised. The
output stage is a two-entry skid buffer in the south channel.

Register port and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor registers of both slots (the shadow sets) and the register
port run on clk_cfg. A command crosses to clk_core as a toggle through a
two-flop synchronizer. clk_core then copies the command and the slot's
shadow set, which stay static until the copy is acknowledged back, and
answers with a result code on a return toggle. The port acknowledges a
command only after that answer has returned, with the core's result code, so
a successful acknowledge means the command has taken effect. Slot states and
the layer count return through two-flop synchronizers, Gray coded.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - clk_core
     - 1.0 ns
     - 10 ns
     - everything but the register port
   * - clk_cfg
     - 10 ns
     - 10 ns
     - register port and shadow sets

The clocks are asynchronous. Each reset enters through a two-flop
synchronizer in its own domain and resets that domain synchronously, since
ASAP7 scan flops have no asynchronous reset. The core reset's synchronizer
drives ten registered copies and nothing else: one for the crossings and the
descriptor crossing unit (core_rst_top_n), one for each other unit of the top
(core_rst_seq_n for the sequencer, core_rst_act_n for act_input,
core_rst_wgt_n for weight_loader, core_rst_res_n for result collection), and
one beside the rst_n pin of each partition. Without the partitions' copies
the synchronizer's output crossed the engine to every partition in the cycle
in which each partition also opens its clock gates, and flat timing at SS
missed setup at u_tile0's weight clock gate by 20.1 ps (runs/closure.rst).
With them only a copy's clock-to-output and a short wire lie outside each
partition's 300 ps reset budget. With one copy for all of the top's units,
that copy reached the sequencer's descriptor clock gates through 861 ps of
buffered wire and their enables missed setup by 110.9 ps after the hold stage
(runs/closure.rst, run 11); each unit's copy stands at the centre of the
registers and gates that it reaches. All ten copies load the synchronizer's
output at the same edge, so every unit leaves reset in the same cycle. The
copies add one clk_core cycle to both
edges of the core reset, which therefore acts from the fourth clk_core edge
after rst_core_n changes. The copies are kept apart in synthesis, which
would otherwise merge them. Each domain's reset, the top copy on the core
side, also crosses to the other domain through a two-flop synchronizer and
clears that side of the command handshake. The edge detectors load their
synchronizer's output while in reset, so the release of a reset makes no
edge. Every clock gate wrapper ORs its domain's synchronized reset into its
enable, so that a synchronous reset reaches registers whose gate is closed.

A reset of one domain alone creates and loses no command:

* rst_core_n alone resets the core, both layer slots, the streams (tready
  low, res_tvalid low) and the core side of the handshake. The register
  port sees the core in reset through its synchronizer, refuses every
  command with the core-reset response, finishes a command in flight with
  that response and clears its command toggle.
* rst_cfg_n alone resets the register port and the shadow sets, and clears
  the command toggle. The core sees it through its synchronizer and ignores
  the command toggle while it lasts. A running layer completes, and its
  state is read from the core's level signals once the port leaves reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Both clocks must run at their rated periods while either reset pin is low:
the lengths below count edges of both, and a domain whose clock stops sees
neither its own reset nor the other's.

rst_core_n must stay low for at least five clk_cfg periods (50 ns). The
registered copies delay both edges of the core reset by the same clk_core
cycle, so the pulse that the core and the port see keeps its length. The
port's synchronizer needs up to three clk_cfg edges to see the core reset,
the command toggle is cleared at the next edge, the cleared toggle needs up
to three clk_core cycles to pass the core's synchronizer, and one
synchronizer flop may resolve a cycle late. All of this must happen while
the core is still in reset, or its edge detector, released while the toggle
falls, takes the change for a new command. A shorter rst_core_n at an
unlucky clock phase starts a layer nobody gave.

rst_cfg_n must stay low for at least five clk_cfg periods (50 ns). Its own
synchronizer takes up to three clk_cfg edges, the core sees it within three
clk_core cycles and clears its return toggle, and the cleared toggle must
pass the port's synchronizer before the port leaves reset.

Both resets asserted together, each at its minimum length, reset the whole
engine. No port accepts a transfer while the logic behind it is in reset.

Modes
~~~~~

The func mode has scan_en at 0. The shift mode has scan_en at 1 and both
clocks at 10 ns. Every flop is a scan flop (SDFH, whose inverted output is
allowed for in the chains), stitched by location. Each chain holds one clock
domain. Each tile has 2 chains, the bank 2, and the top 2 on clk_core and 1
on clk_cfg, each brought to its own top scan_in and scan_out bit:

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains of
   * - 1:0, 3:2, 5:4, 7:6
     - u_tile0 to u_tile3
   * - 9:8
     - u_bank
   * - 11:10
     - top, clk_core
   * - 12
     - top, clk_cfg

Clock gates are ICG cells behind the wrapper dce_clock_gate, with their test
enable on scan_en, gating register groups that share an enable: the weight
shadow registers, the operand pipelines, the partial-sum path, idle
generators and the result buffer.

Size
----

TILE_OUTPUTS in the RTL package sets the output channels a tile computes. It
is planned at 2 and accepted at 1 or 2, 64 MACs a cycle each over the four
tiles. At 1 the peak is 64 MACs a cycle and the sustained target cannot be
met, so 2 is the only setting that meets the requirements, and only 2 is
built and tested.

The plan estimated 24,000 cells for the tile, 19,000 for the bank and 11,000
for the top, about 126,000 for the engine as placed. The tile's estimate
holds (23,954 synthesized). The bank and the top need more, and their
planned sizes are the synthesized counts below, since the function cannot
lose them. The bank's crossbar (6,388 cells, four 128-bit selects from
eight banks) and fill writer (5,831 cells, an eight-entry 128-bit write
queue) hold more than half of it. The top's result collection holds 8,203
cells, since its four 32-entry FIFOs of 16 bits take 2,048 flops with a
clock gate for each entry and each tile's 32-to-1 read select takes most of
the rest. The module counts come from a synthesis that keeps the hierarchy,
within 2.1% of the flat counts.

.. list-table::
   :header-rows: 1

   * - level
     - plan estimate
     - planned size
     - synthesized
     - placed
   * - dce_tile
     - 24,000
     - 24,000
     - 23,954
     - 26,697
   * - dce_bank
     - 19,000
     - 23,000
     - 22,799
     - 25,504
   * - hadar_dce
     - 11,000
     - 14,500
     - 14,117
     - 22,376
   * - engine
     - 126,000
     - 133,500
     - 132,732
     - 154,668

The counts are those of the layouts of RTL 2fa3ae3; at the RTL of CL-1 and
CL-2 the top synthesizes to 14,209 cells. The engine counts take the tile
four times. The placed counts are sign-off's placed_cells (every standard
cell but taps and fill) on the routed layouts, and make cells-LEVEL gives
them by kind (flow/cell_breakdown.tcl). Placement adds hold buffers,
repeaters and the clock trees, about 11% in each partition and 58% in the
top. Of the 4,206 hold buffers of release 1.0's routed top, 2,564 sit on
scan hops between registers on different clock leaves, whose 5% derates act
on the unshared part of the tree, and 1,146 on the stream inputs, whose
minimum delay outside is zero (runs/top_hold.rst). The locked limits hold each level
under twice its estimate, which leaves room for the half by which synthesis
settings alone can move a count.

RTL freeze
----------

The RTL was frozen at commit 2fa3ae3, from which every level was routed to
GDS and judged by sign-off (runs/full_pass.rst, runs/second_pass.rst,
runs/third_pass.rst). Four changes followed (doc/design_review.rst, CL-1
to CL-4): the core reset's registered copies, for a flat timing miss at SS on
that routed engine; the removal of the register bits that synthesis folds to
constants, for the top's rtl check; from the first rebuild of the top with
the derated views, a register between the sequencer's slot select and the
bank's round inputs, each tile's own copy of layer_start and its fields, and
a reset copy for each unit of the top, for setup misses of 110.9 to 345.9 ps
in that rebuild; and a START refused while it could never run, for a
deadlock of two STARTs against a half that the slot loaded first holds. The
tile and the bank are unchanged by all four. A later change to rtl/ names
the report line, review finding or failing test that calls for it in its
commit message and in doc/design_review.rst.

ECO revision
------------

The ECO revision changes the arbitration of the fill write and nothing else.
Its RTL is the frozen RTL with eco/rtl.patch applied, which changes
dce_bank_arbiter alone. Every rule above holds in the ECO revision unless this
section states otherwise.

Fill write age
~~~~~~~~~~~~~~

In the base revision a fill write is granted only in a cycle in which no read
wants its bank, so at dilation 2 and 4 a write into a bank that a generator
sweeps can wait for the rest of that job. In the ECO revision the write at the
head of the fill writer carries an age, which counts the cycles in which the
write was presented and refused. A write is refused only while a read wants
its bank, so the age is also the number of cycles that the write has waited.
The age clears when the write is granted.

In a cycle in which a write of age 3 is refused, the arbiter registers a win
for the write's bank. In the next cycle the write is granted its bank whatever
the reads want. Every read of that bank is refused in that cycle and is
presented again, unchanged, in its generator's next cycle without a stall.
The bank's round-robin pointer does not move in a cycle that the write wins.
A fill write is therefore refused at most four times, and its fifth
presentation is granted. The arbiter relies on the fill writer keeping its
head write presented, on the same bank, until it is granted (Fill writer
timing), since a win registered for a write that is then withdrawn would
still refuse the bank's reads in that cycle. The age has two bits and reads
0 again in the win cycle.

.. list-table:: Registers added in dce_bank_arbiter
   :header-rows: 1

   * - register
     - bits
     - reset
     - function
   * - fill_age
     - 2
     - 0
     - refusals of the head write, cleared by its grant
   * - fill_win
     - 8
     - 0
     - one bit a bank, at most one set: the bank whose write wins in the
       cycle, a copy of the head write's one-hot write_bank

Both are ordinary flops on clk_core with a synchronous reset by rst_n, like
the other registers of the bank, so they can join its scan chains and clock
leaves like any other flop.

Loop timing
~~~~~~~~~~~

The win is registered a cycle before it acts, so that each bank's grant sees
a flop and not the age compare. The registered bit masks the bank's read
winner and the grants of the generators that read the bank, and enables the
write. This adds one gate level to each bank's grant and to each generator's
grant, and none to the compare. The base loop keeps at least 100 ps of setup
slack at SS at the generator and bank address registers for that gate
(Global margins).

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome in the ECO revision
   * - a fill write refused fewer than four times and a read of its bank
     - As in the base revision, the read wins and the write's age counts up.
   * - a fill write refused four times
     - The write wins in the next cycle. Every read of its bank is refused
       and presented again, and the bank's pointer stays.
   * - the win cycle with every reader of the bank stalled
     - The write is granted and no read is refused.
   * - a fill write in a cycle without a read of its bank
     - The write is granted and its age clears.
   * - a generator stall
     - A stall counts nothing itself. A stalled generator presents no read,
       so a write that waits only for its bank is granted in that cycle and
       its age clears.
   * - rst_n
     - The age and the win clear together with the fill writer's queue, and
       the write is lost with the rest of its slab, as in the base revision.
       In a cycle with rst_n low the grants are still formed from the
       registers as they stand, as in the base revision, so a registered win
       acts in that cycle, and a fourth refusal in it registers no win.
       The bank's ce and we flops clear in that cycle, so a grant formed in
       it reaches no macro.
   * - a job's end, a round change, a layer change
     - The age and the win belong to the write and carry over. A win
       registered in a job's last cycle acts in the next cycle, which is the
       next job's first cycle when the next round was queued with the same
       layer fields, and the idle cycle before it otherwise.
   * - two writes to one bank back to back
     - The second write starts at age 0 when the first is granted and waits
       up to four refusals of its own, so its win comes five cycles after the
       first at the earliest.
   * - a write and a read of the same word
     - They take effect in grant order. A read granted ahead of the write
       returns the old word. In a win cycle the write goes first, and the
       refused read, granted later, returns the new word.

The fill stream never presents two writes to one bank back to back, because
consecutive beats differ in the parity of x, or of y at a row end. Wins of
consecutive writes to different banks can follow each other every five
cycles. The top never fills a half that the running layer reads, so a read
and a write of the same word do not meet in the engine.

At dilation 1 only a generator on class 0 reads at the last step of its job
(bank 7), and only one on class 7 at the first step (bank 0). At dilation 2
and 4 neither step reads. A write refused in the last cycle of a round is
therefore granted in the next cycle with or without its win, and with every
generator in step the carry of the age over a round's end cannot be seen at
the bank's ports. A generator that lags the others can still read the bank in
the cycle after another generator's last step. A win registered in that last
step then refuses the lagging read, as any win does.

The read wait bound of the ECO revision is given under Read wait.

Effect on a running layer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each win over a read costs the generators that read the bank one step and puts
them out of step with the others. At dilation 1 their reads can then also
meet reads of other generators. A round during which a slab streams into the
other half can therefore take longer than 27·S cycles, and its last-tap
results reach result collection unevenly. The FIFO and stall bit of each tile
keep this from hanging the layer (Stalls). No bound on the added cycles is
given.

The sustained workload streams its slab before its layer, so the rule never
acts there and the workload's figure is that of the base revision.

Fill writer timing
~~~~~~~~~~~~~~~~~~

The bank bench of the ECO revision predicts the grant of every fill write, so
the fill writer's timing is given here. It is the same in both revisions.
Cycles are counted at the bank's ports and in the arbitration loop, as in the
latency table.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - fill_start at the port
     - s
   * - the slab's walk loaded
     - L, the later of s + 2 and the cycle after the previous slab's last
       address was formed
   * - the slab's first address formed
     - L + 13
   * - each later address of the slab
     - one a cycle, while at most three formed addresses wait for their
       grants
   * - a beat at the port
     - b
   * - its write presented
     - from the later of b + 2 and two cycles after its address was formed,
       once the write before it has been granted
   * - fill_ready
     - high in cycle t + 1 when at most three beats remain queued after the
       arrivals and the grant of cycle t, low after a reset cycle
   * - fill_done
     - the cycle after the grant of the slab's last write
