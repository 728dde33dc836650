act_tready between slabs
========================

The interface manual (Activation stream) gives the cycles for which
act_tready stays low after a slab's last beat, with the next slot LOADING and
its half free. It gave 12 cycles. After a slab during which a running
layer's reads refused some of its fill writes, the top bench of both
revisions showed 13 or 14 cycles (over 2,000 such gaps, never more than 14;
12 after every slab that streamed with no layer running). No beat was lost
or repeated. The manual now gives 12 cycles, or 12 to 14 if a layer read the
banks while the slab streamed. No RTL, bench or layout changed.

The bound
---------

Read in dce_bank_fill.sv and dce_act_input.sv at commit 3e4fe6f (the fill
writer is the same in both revisions; the ECO patch changes only the
arbiter):

- A beat's write is presented only once the write before it has been
  granted, so a refused write delays every write queued behind it by a
  cycle, and while act_tvalid stays high the delay lasts.
- With no refusal, one beat waits in the queue (the one being granted) when
  the next arrives. fill_ready (ready = used_next <= 3) stays high while at
  most three wait, so up to two cycles of delay can last with act_tvalid
  high. A third lowers fill_ready; the input register's buffer then fills,
  act_tready falls, and the queue drains until the delay is two cycles or
  less again.
- fill_done comes the cycle after the grant of the slab's last write, and
  the sequencer's request for the next slab and the rise of act_tready
  follow it by fixed registers, so the gap grows by the delay left at the
  last write: at most two cycles, giving 14.
- The bound needs the reads to have ended a few cycles before the last beat.
  With the next slot LOADING they have: only the other slot's layer can read
  the banks, and that slot is LOADING again only after its layer ended and
  its descriptor and LOAD came through the register port on clk_cfg.

Scratch simulation
------------------

A harness outside the repository, not kept: dce_act_input.sv and
dce_bank_fill.sv of commit 3e4fe6f under Icarus, with the bank's input and
output registers as in dce_bank.sv and the arbiter replaced by a random
refusal of the fill writer's request. Two seeds of 2,000 slabs each, every
slab 16 x 8 x 8 (1,024 beats). act_tvalid was high in every cycle in about
three slabs of four, and low at random in up to 39% of cycles in the rest.
In about four slabs of five, writes were refused in 5 to 64% of cycles
until 0 to 40 beats before the last; in the rest none was refused.
Measured: the cycles from the edge of the last beat to the grant of the
slab's last write, in the harness's count (4 with no refusal).

.. list-table::
   :header-rows: 1

   * - refusals
     - last write granted (harness count)
     - delay
   * - none
     - 4 in every slab
     - 0
   * - ended 3 to 40 beats before the last beat
     - 4 to 6
     - 0 to 2 cycles
   * - ended 1 or 2 beats before the last beat
     - 4 to 9
     - up to 5 cycles
   * - up to the last beat
     - 4 to 10
     - up to 6 cycles

The last two rows cannot occur under the manual's condition (the next slot
LOADING), as the bound above says. The harness covers the fill path only:
the fixed registers from fill_done to the rise of act_tready were not
simulated in it, and the 12 cycles are the top bench's figure.
