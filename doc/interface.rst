Hadar-DCE interface manual
==========================

Hadar-DCE takes a slab of INT8 voxels on the activation stream and the
layer's weights on the weight stream, computes a 3x3x3 convolution at
dilation 1, 2 or 4, and returns INT8 results on the result stream. A
request/acknowledge register port on its own clock sets up two layer slots
and issues commands. This manual gives what is seen at the ports and
registers. The implementation is described in the specification
(doc/spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - clk_cfg
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_cfg_n
     - in
     - 1
     - async
     - register port reset, active low
   * - act_tdata, act_tvalid, act_tready, act_tlast
     - in, in, out, in
     - 128, 1, 1, 1
     - clk_core
     - activation stream (AXI4-Stream slave)
   * - wgt_tdata, wgt_tvalid, wgt_tready, wgt_tlast
     - in, in, out, in
     - 64, 1, 1, 1
     - clk_core
     - weight stream (AXI4-Stream slave)
   * - res_tdata, res_tvalid, res_tready, res_tlast
     - out, out, in, out
     - 64, 1, 1, 1
     - clk_core
     - result stream (AXI4-Stream master)
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata
     - in
     - 1, 1, 8, 32
     - clk_cfg
     - register request
   * - cfg_ack, cfg_rdata
     - out
     - 1, 32
     - clk_cfg
     - register acknowledge and read data or write response
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 13, 13
     - both
     - scan chains (bit 12 on clk_cfg, the rest on clk_core)

The streams follow AXI4-Stream: a beat moves on a rising clk_core edge at
which tvalid and tready are both high, and a master holds tdata and tlast
stable while tvalid is high and tready low.

Every figure in this manual holds with each clock at its rated frequency or
up to 5% below it, at any phase and with any drift to the other.

Activation stream
-----------------

Each beat carries one voxel, byte i holding input channel i as a signed
INT8. Voxels arrive with x fastest, then y, then z, so a slab of extents X,
Y and Z takes X*Y*Z beats. The beat count set by the descriptor ends the
slab. act_tlast is expected on the last beat. A tlast on another beat, or a
last beat without it, sets the sticky error flag ACT_TLAST in STATUS and
changes nothing else.

act_tready is high only while a slot is LOADING, its slab is incomplete and
the activation half that it would write is free. Between two slabs, with the
next slot LOADING and its half free, act_tready stays low after the last beat
for 12 cycles, or for 12 to 14 cycles if a layer read the banks while the
slab streamed. A fill write that such a read refuses delays the writes after
it. The fill writer keeps taking beats while at most three wait for their
grants, so once the reads have ended, the delay left is at most two cycles,
and the slab's last write, fill_done and the rise of act_tready for the next
slab follow it by that much (specification, Fill writer timing). With the
next slot LOADING, no layer runs in the slab's last cycles. While no layer
reads the banks, act_tready then falls only in two cases. In the 22 cycles
from the one in which it rises for a slab, while the fill writer sets up the
slab's layout, it is low for at most 13 cycles in all: with act_tvalid high
in every cycle it falls once, nine beats in, for 13 cycles (a slab of eight
beats passes without a stall); with gaps in act_tvalid it falls after five
to nine beats, in one or more shorter spells, or not at all. After those 22
cycles it falls only while the slab's last beat is missing and act_tvalid is
low, and then it is high in every other cycle.

Weight stream
-------------

Each beat carries one weight word of 8 signed INT8 weights. A layer with 2
output channels takes 108 beats and one with 4 takes 216. The words come in
the order output pair p, tap t, word k, with k fastest, for p = 0 (channels
0 and 1) and then, with 4 outputs, p = 1 (channels 2 and 3). Tap t is
numbered 9*(dz+1) + 3*(dy+1) + (dx+1). Word k holds output channel 2p + (k
div 2), and byte j of word k holds input channel 8*(k mod 2) + j.
wgt_tlast is expected on the layer's last beat, and a mismatch sets the
sticky flag WGT_TLAST.

wgt_tready is high only while a slot is LOADING, its weights are incomplete
and the weight half that it would write is free.

Result stream
-------------

A layer with N voxels in each parity class (N = X*Y*Z/8) gives N beats a
round, in 4 rounds with 4 output channels and 2 rounds with 2. Each beat
holds one output pair of one voxel from each of the four tiles:

.. list-table:: Result beat of round r, beat k
   :header-rows: 1

   * - bytes
     - content
   * - 2g and 2g+1 (tile g = 0 to 3)
     - channels 2p and 2p+1 of the k-th voxel of class c(g, r)

Here p is g div 2 with 4 output channels and 0 with 2. Class c(g, r) is
given by this table, and the k-th voxel of a class is the one at word offset
o = k in the bank mapping of the specification (at dilation 1 and 2, x
fastest within the class, then y, then z; at dilation 4 phase by phase).

.. list-table:: Class c(g, r)
   :header-rows: 1

   * - outputs
     - round r
     - tile 0
     - tile 1
     - tile 2
     - tile 3
   * - 4
     - 0 to 3
     - r
     - r + 4
     - (r + 1) mod 4
     - 4 + ((r + 1) mod 4)
   * - 2
     - 0 and 1
     - 2r
     - 2r + 4
     - 2r + 1
     - 2r + 5

Class c holds the voxels with x mod 2 = c mod 2, y mod 2 = (c div 2) mod 2
and z mod 2 = c div 4. Rounds come in order and layers in the order of their
START commands. res_tlast is high on the layer's last beat.

Each result is computed as follows. For output channel c of voxel (x, y,
z), acc is the sum over the 27 taps and 16 input channels of weight times
input, where the input voxel is (x + D*dx, y + D*dy, z + D*dz) and reads
zero outside the slab. The result is

   y = clamp((acc * m + r) >> s, -128, 127)

with m the channel's 16-bit unsigned multiplier, s its shift (0 to 31), r
equal to 2^(s-1) for s above 0 and 0 for s = 0, and >> an arithmetic shift
of the 48-bit signed product. acc never exceeds 27 * 16 * 128 * 128 in
magnitude, so it is exact in 32 bits.

res_tready may fall in any cycle. Beats wait, and none is lost or repeated.
While res_tready stays high, the beats of a round's last tap leave on
consecutive cycles.

Register port
-------------

A transfer starts at a clk_cfg edge at which cfg_req is high and no
acknowledge is pending, with cfg_we, cfg_addr and cfg_wdata valid. The
requester holds these fields stable until the edge at which it samples
cfg_ack high. cfg_ack is high for exactly one cycle, and cfg_rdata is valid
in that cycle: the register's value for a read, and the response code for a
write. cfg_req sampled high in the cycle after the acknowledge starts a new
transfer. The requester samples cfg_ack high at most 3 edges after the edge
that starts the transfer, and at most 12 for a command while both clocks
run. A command is acknowledged only after the core has acted on it, and a
read that starts after a command's acknowledge shows its effect or a later
state. Either clock may stop outside a reset, and a command is then answered
once both run. A STATUS or DONE read shows the core's state of at most two
clk_cfg edges before the edge that starts it.

.. list-table:: Write response codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - OK
     - the write or command has taken effect
   * - 1
     - CORE_RESET
     - the core is in reset, and the command had no effect or the reset
       undid it
   * - 2
     - ILLEGAL
     - the slot's descriptor or the command code is illegal, no effect
   * - 3
     - STATE
     - the slot is not in a state that allows the command, no effect
   * - 4
     - ADDRESS
     - the register is read-only or not mapped, no effect

A read of an unmapped register or of CMD returns 0.

Registers
---------

Addresses are register numbers. Every register is 32 bits, and bits not
listed read 0 and are ignored on a write. The descriptor registers reset to
0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ID
     - R
     - 0x48434501
   * - 0x01
     - CMD
     - W
     - 0: slot; 9:8 op (1 LOAD, 2 START, 3 CLEAR)
   * - 0x02
     - STATUS
     - R
     - 1:0 slot 0 state; 3:2 slot 1 state; 4 slot 0 start pending (from an
       accepted START until the layer starts); 5 slot 1 start pending (from
       an accepted START until the layer starts); 8 core in reset; 9
       ACT_TLAST; 10 WGT_TLAST
   * - 0x03
     - DONE
     - R
     - 7:0 layers completed since the core reset, modulo 256
   * - 0x10 + 8s
     - SHAPE
     - RW
     - 5:0 X; 13:8 Y; 21:16 Z
   * - 0x11 + 8s
     - MODE
     - RW
     - 1:0 dilation (0 for 1, 1 for 2, 2 for 4); 4 outputs (0 for 2, 1 for
       4); 9:8 activation half (0 low, 1 high, 2 both); 12 weight half
   * - 0x12 + 8s
     - QMUL01
     - RW
     - 15:0 multiplier of channel 0; 31:16 of channel 1
   * - 0x13 + 8s
     - QMUL23
     - RW
     - 15:0 multiplier of channel 2; 31:16 of channel 3
   * - 0x14 + 8s
     - QSHIFT
     - RW
     - 4:0, 12:8, 20:16, 28:24 shifts of channels 0 to 3

Slot states read as FREE (0), LOADING (1), READY (3) and RUNNING (2). A
layer counts as completed when its last result beat has left.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - op
     - name
     - allowed when
     - effect
   * - 1
     - LOAD
     - slot FREE, descriptor legal
     - the slot copies its descriptor and becomes LOADING
   * - 2
     - START
     - slot LOADING or READY, no start pending, and not LOADING with a half
       of the other slot, loaded before it, while that slot has no start
       pending and is not running
     - the slot's layer runs once it is READY and every earlier START has
       run
   * - 3
     - CLEAR
     - always
     - clears ACT_TLAST and WGT_TLAST

A descriptor is legal when X, Y and Z are even and from 2 to 32, the
dilation code and the half code are not 3, and (X/2)(Y/2)(Z/2) is at most
128 for one half or 256 for both. An illegal LOAD is answered ILLEGAL and
sends nothing to the core. Op 0 is answered ILLEGAL. While the port sees the
core in reset, every command, legal or not, is answered CORE_RESET.

A LOADING slot takes its slab and its weights, each from the stream's next
beat once the half that the stream writes is free. It becomes READY when both are
complete, RUNNING when its layer starts, and FREE once the layer's last
step has passed the tiles, which can be before its last result beat.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two reads of one bank in one cycle
     - inside the engine; the losing read is presented again and is granted
       before its round ends, though under some stall patterns only once the
       other generators have used up most of their jobs (specification, Read
       wait); results and their order are unchanged
   * - a fill write and a read on one bank
     - the read goes first and the fill waits while any read wants the bank,
       at dilation 2 and 4 for the rest of a generator's job, so act_tready
       can stay low that long; with the functional ECO a fill write is
       refused at most four times; results are unchanged
   * - a fill into the half that the running layer reads
     - act_tready stays low until the running layer releases that
       half; the running layer's results are unchanged
   * - weights into the half that the running layer uses
     - wgt_tready stays low until the running layer releases that half
   * - both slots LOADING
     - each stream serves the slot that was loaded first until its part is
       complete
   * - a descriptor write while a layer runs or a slot loads
     - accepted (OK); it changes only what a later LOAD of that slot copies
   * - res_tready low with reads in flight
     - the engine stops issuing reads as its result buffer fills; no result
       is lost or repeated
   * - a CLEAR and a beat whose tlast is wrong, close together
     - the order is free, and the flag is left set or clear
   * - a LOAD as its slot becomes FREE
     - answered STATE or OK
   * - a START as its slot becomes READY
     - OK either way
   * - a STATUS or DONE read as the value it reports changes
     - the old or the new value, and every later read agrees with the order
       seen
   * - START of both slots
     - the layers run one after the other in START order. A slot that
       shares an activation or weight half with the other slot, loaded
       before it, is READY only once that slot's layer has run, so while
       it is LOADING its START is answered STATE until the other slot's
       START is accepted or its layer runs; that layer's results then come
       first

Resets
------

Each reset is asynchronous at its pin and is synchronized in its own domain.
rst_cfg_n acts from the third clk_cfg edge after the pin falls until the
third edge after it rises. rst_core_n acts from the fourth clk_core edge after
the pin falls until the fourth edge after it rises, since the core's logic
and each partition take it from a registered copy of the synchronizer's
output. Both clocks must run at their rated periods while either reset pin
is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - rst_core_n alone
     - five clk_cfg periods (50 ns at 100 MHz)
     - both slots become FREE with no start pending, the streams stop
       (act_tready, wgt_tready and res_tvalid low, beats in flight are
       dropped), DONE and the tlast flags clear. A command is answered
       CORE_RESET from the third clk_cfg edge after rst_core_n falls until
       the port sees the core out of reset, at most three clk_cfg edges
       after the core leaves it. A command whose answer has not reached the
       port when the port sees the core reset is answered CORE_RESET, and
       the reset undoes whatever it did. The descriptor registers keep their
       values.
   * - rst_cfg_n alone
     - five clk_cfg periods
     - the register port and the descriptor registers reset, and a transfer
       in flight ends without an acknowledge. A command whose transfer is
       cut off may or may not have taken effect, and STATUS tells which.
       The core, its slots and the streams carry on.
   * - both together
     - five clk_cfg periods each
     - the whole engine resets.

No port accepts a transfer while the logic behind it is in reset. A request
held high from the end of rst_cfg_n is taken at the first edge at which the
port is out of reset. A stream beat presented from the end of rst_core_n is
taken once a slot is LOADING. A reset of one domain alone neither creates
nor loses a command: a command acknowledged OK takes effect exactly once,
and the core acts on no command that was not requested.

Layer timing
------------

Let S = max(N, 8) be the steps of a sweep and R the rounds of the layer. A
layer takes 27*S*R cycles of steps. With res_tready high in every cycle,
the layer's last result beat leaves within 27*S*R + 80 cycles of the latest
of its slab's last activation beat, its last weight beat, the acknowledge of
its START and the previous layer's last result beat. The
sustained workload (16 x 16 x 8 voxels, dilation 2, 4 output channels, one
layer with both halves) must reach 115 MACs a cycle, counted from the first
activation beat to the last result beat.

ECO revision
------------

In the ECO revision a fill write that has waited four cycles for a bank that
reads want takes that bank in the next cycle. The specification gives the
rule (doc/spec.rst, ECO revision). This section lists what changes at the
ports, and everything else in this manual holds as written.

.. list-table::
   :header-rows: 1

   * - case
     - outcome in the ECO revision
   * - a fill write and a read on one bank
     - The read goes first while the write has waited fewer than four
       cycles. After four, the write goes first and the read waits a cycle.
       Results and their order are unchanged.
   * - a slab streamed into one half while a layer reads the other
     - Each beat's write waits at most four cycles for its bank, so
       act_tready falls for shorter spells than in the base revision. The
       running layer's results and their order are unchanged.
   * - rst_core_n during a fill
     - As in the base revision. A write that was waiting is dropped with the
       rest of its slab.

A layer during which no slab streams runs exactly as in the base revision, so
the layer timing above and the sustained workload hold unchanged. While a
slab streams into the other half, every write that takes a bank from a read
delays the layer by up to a cycle, and reads that then meet can delay it
further. Such a layer can take longer than 27·S·R cycles of steps and end
later than the layer timing bound, and the beats of a round's last tap can
leave with gaps while res_tready stays high. No bound on the added cycles is
given.

A read that loses its bank is still granted before its round ends. Fill wins
add to its wait, and the specification gives the bound (doc/spec.rst, Read
wait).
