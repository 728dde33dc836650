Restructured arbitration loop, placed at SS
===========================================

This run places dce_bank with the restructured loop, in which each generator
holds the one-hot bank, word address and in-slab flag of its current and next
requests in registers and computes the one after that a cycle early. The
run is the first placement of commit 2fa3ae3 with the flow of 5f266a7
(``make top-place bank-loop``, 4 threads).

.. code-block:: text

   loop generators: 884 registers, worst setup slack 102.1 ps from
     g_generator[2].u_generator.next_low_enable[2]$_SDFFCE_PN1P_/QN to g_generator[2].u_generator.first_step[9]$_DFF_P_/D,
     meets the 100 ps margin
   loop bank_address: 80 registers, worst setup slack 257.8 ps from stall_reg[1]$_SDFF_PN0_/QN
     to g_bank[0].u_sram.addr[5]$_DFF_P_/D, meets the 100 ps margin

.. list-table::
   :header-rows: 1

   * - figure
     - plain (ded7961)
     - restructured (2fa3ae3)
   * - slack at the generator registers
     - +25.5 ps
     - +102.1 ps
   * - slack at the bank address registers
     - +26.6 ps
     - +257.8 ps
   * - bank WNS
     - +25.5 ps
     - +18.3 ps
   * - bank cells at synthesis
     - 22,152
     - 22,807

The worst path ending at the generator registers is now a generator's own
job-step bookkeeping, not the grant: the compare and grant start from
registered one-hot banks. The bank's worst path moved out of the loop to
the rest of the partition, which still meets the period. Both loop groups
keep the 100 ps that the functional ECO's extra grant level needs; the
generator group does so by 2.1 ps, which the clock tree and routing can
take away. The eleven bench runs pass on the restructured form, and the
pipeline model checks in every cycle that the two forms give the same
grants. A lockstep simulation of the two RTL forms (the plain one taken
from ded7961) compared every output and macro pin of the bank in every cycle
over 16 seeds of 3 million cycles at dilations 1, 2 and 4, with 1,994,658
collisions and 4,964,568 fill waits, and found no difference; it caught each
of five planted differences. The comparison is simulation, not a proof.
