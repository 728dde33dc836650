Gates added by the functional ECO
=================================

The requirements give the ECO as an age count of a few flops and under 60
gates added to the arbitration loop. ``make eco-synth`` counts the cells
that the flow's synthesis adds to dce_bank_arbiter alone and to the whole
bank. The ECO also has the goal of at most 250 cells added or moved on the
routed bank (signoff/dce_bank_eco.toml). Three forms of the change were
tried against both. None meets both, so the released form stays, and the
gate count stays open in signoff/pending (eco_gates).

All runs below used the scripts of commit af29e3e on the base's routed bank
(build/bank/13_eco.odb, the hash in eco/base.sha256). The second and third
forms were made on scratch copies outside the repository and are not kept.
Their RTL change is given here in full so that they can be made again.

Forms tried
-----------

1. Output masks (eco/rtl.patch, released). The registered win masks each
   bank's read winner, each generator's grant and the turn's enable, and
   enables the write. This is the form that the plan reserves one gate
   level for.
2. Request masks. The win masks each generator's read request once, ahead
   of the compare, and the base arbitration then runs unchanged on the
   masked requests. The rule is the same, and the four masks replace the
   32 winner masks.
3. Request masks, entered at the requests. The same RTL as form 2, with
   the layout patch made by copying the masked request into the routed
   netlist and moving the loads of the placed request net onto it, instead
   of patching the arbiter's outputs.

A fourth RTL form, which masks each bank's wanting bits (the output masks'
function, formed one level earlier), was only synthesized.

Form 2 is the arbiter of the base revision with these changes, and fill_age
and fill_win registered as in eco/rtl.patch:

.. code-block:: systemverilog

   logic [GENERATORS-1:0] request;

   for (genvar g = 0; g < GENERATORS; g++) begin : g_request
     assign request[g] = read_request[g] & ~|(read_bank[g] & fill_win);
   end

   // read_request replaced by request in blocked, read_grant and wanting
   assign blocked[g] = |(request & same[g] & ahead[g]);
   assign read_grant[g] = request[g] & ~blocked[g];
   assign wanting[k][g] = request[g] & read_bank[g][k];

Form 3 gave eco/cone_patch.py an entry on ``u_arbiter.request*``, kept in
the ECO synthesis with ``(* keep *)``. Each masked request was copied from
the placed net of the generator's request, that net's loads were moved onto
the copy, and a load went back wherever its move left more points wrong.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - output masks (1)
     - request masks (2)
     - entered at the requests (3)
     - wanting masks
   * - arbiter alone, added flops, logic gates, buffers and inverters
     - 10, 52, 26
     - 10, 39, 12
     - 10, 39, 12
     - 10, 52, 31
   * - gates added to the arbiter (under 60)
     - 78
     - 51
     - 51
     - 83
   * - gates added to the whole bank
     - 175
     - -14
     - -14
     - not run
   * - layout patch, gates copied in
     - 202
     - 399
     - 313
     - not run
   * - cells added on the routed bank (at most 250)
     - 189
     - 362
     - 288
     - not run
   * - cells removed
     - 15
     - 90
     - 64
     - not run
   * - nets routed again
     - 478
     - 748
     - 656
     - not run

The first column is the release run's (runs/release.rst). Each layout
figure of forms 2 and 3 is the count that flow/eco_bank.tcl prints after
the patch is placed, before routing. Neither form was routed.

.. code-block:: text

   form 2: cone patch: 45 nets where the change enters the placed netlist
           cone patch: 22 entries as one gate on their placed net, 22 copied, 1 already right behind others
           eco: 362 cells added, 0 resized, 0 moved, 90 removed, 748 nets to route again (24 for cut ends)
   form 3: cone patch: input entry u_arbiter.request\[0\]: 6 of 7 loads moved, 394 points differ
           eco: 288 cells added, 0 resized, 0 moved, 64 removed, 656 nets to route again (24 for cut ends)

Form 2 was also checked for function. ``make eco-function`` passed on it
(bank: bench 15 of 15, coverage 3 of 3, mutants 2 of 2 with the released
form's one control survivor; engine: bench 15 of 15, 118.96 MACs a cycle).
``make eco-proof`` passed once the new bank_enable assertion was limited to
cycles with rst_n high. With the assertion in every cycle it failed, since
form 2 drops the enable of a bank whose win meets a withdrawn write in a
reset cycle, in which the bank's ce and we flops clear anyway. Form 2 was
reviewed from the specification and the patch alone, by directed and random
simulation of the cases listed in doc/design_review.rst. No functional
fault was found, but the review mapped both forms to two-input gates and
found that the request mask lies in series ahead of the compare and the
winners. The bank's grant and turn input went from 5 levels in the base to
10, against 6 with output masks. The bank enable and write went from 5 to
9, write_grant from 9 to 13, and read_grant from 5 to 8.

Cause
-----

The request masks are cheap because the win is one-hot and each read names
one bank, so masking a generator's request once stands for masking every
bank that it could win. A patch of the routed netlist must be equal to the
patched RTL's netlist for every input, since sign-off's equiv proves it so,
and for a read that names two banks the request mask also changes the other
bank's grants. The flat base netlist holds no net for the arbiter's use of a
request. Synthesis formed the arbiter's terms from the generators'
registers, so moving the request net's loads (form 3) left 394 points
wrong, and the patch copied the rest of the arbitration cones and the 32
turn registers' inputs. The request masks also put four or five gate levels
into the bank's grant, where the plan reserves one for the ECO (DR-6).

The output masks fit the plan's loop and the routed bank. Masked at each
bank's winner, the rule needs one mask for each bank and generator (32)
besides the grants', write's and turn's, and synthesis adds 26 buffers and
inverters for the fanout of fill_win, so the arbiter gains 78 gates. No form
tried meets the count of under 60 gates together with the ECO's cell limit
and the plan's one gate level.
