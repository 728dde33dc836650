Plain arbitration loop, placed at SS
====================================

This run places dce_bank with the arbitration loop in its plain form, in
which each generator computes the bank, the in-slab flag and the word address
of its request from its counters in the request cycle. It records the loop's
placed slack before the restructuring.

Inputs
------

The RTL of dce_bank is that of commit ded7961 (the plain form) and the flow
and constraints are those of commit 5f266a7. The run is ``make bank-place
bank-loop`` with 4 threads in a separate checkout. Timing is OpenSTA at SS
with the functional SDC, 30 ps of setup uncertainty, 5% derates and
parasitics estimated from placement, with ideal clocks.

Results
-------

.. code-block:: text

   outline: 150.984 x 212.760 um, utilization 44.0%, cells in the area left by the macros 13.8%
   loop generators: 603 registers, worst setup slack 25.5 ps from g_generator[3].u_generator.tap_z[0]$_SDFFE_PN0P_/QN
     to g_generator[1].u_generator.delta[5]$_DFFE_PP_/D, misses the 100 ps margin
   loop bank_address: 80 registers, worst setup slack 26.6 ps from g_generator[1].u_generator.tap_y[0]$_SDFFE_PN0P_/QN
     to g_bank[0].u_sram.ce$_SDFF_PN0_/D, misses the 100 ps margin

.. list-table::
   :header-rows: 1

   * - figure
     - plain loop
   * - WNS at SS, whole bank
     - +25.5 ps
   * - TNS
     - 0
   * - slack at the generator registers
     - +25.5 ps
   * - slack at the bank address registers
     - +26.6 ps
   * - ECO margin required at both
     - 100 ps

Diagnosis
---------

The worst path starts at a tap counter, passes the in-slab test (an AND5 and
the OR4 and OR5 of the end compares, 240 ps), the bank compare and the
round-robin grant, and ends at the offset register of another generator
through the advance mux. The bank address registers see the same chain up to
the grant. Both meet the period but leave a quarter of the 100 ps that the
functional ECO needs for its extra grant level, so the loop is restructured
with the bank, address and in-slab flag of the next two requests held in
registers (runs/restructured_loop.rst).
