Top: the first clock tree
=========================

The top (RTL 2fa3ae3, flow of ce56a0f but with the partitions' views of the
first routed run, runs/first_routed.rst) was placed again against the routed
partitions' abstracts and taken through the clock tree and hold repair. The
stages ran by hand with the flow's scripts, because make would have rebuilt
the bank from its tree onwards after flow/clock_tree.tcl changed.

The tree builder read each partition's insertion delay from its view (the
clock-tree-path arcs, 273 to 288 ps at SS) and put the partitions' pins and
the top's 144 clock gates on one macro tree, the 638 ungated registers on
another:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 149 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 638 sinks.
    822.42 source latency gen_stall[0]$_SDFF_PN0_/CLK ^
   -284.56 target latency u_bank/clk_core ^
    563.42 setup skew

.. list-table::
   :header-rows: 1

   * - hadar_dce, 9_cts and 10_hold at SS and FF
     - figure
   * - register clock insertion, clk_core (flow/clock_report.tcl)
     - 304.6 to 785.7 ps, mean 637.2 ps
   * - register clock insertion, clk_cfg
     - 133.6 to 148.2 ps
   * - setup WNS after the tree's repair
     - -330.3 ps, TNS -111,552 ps
   * - hold WNS before and after repair
     - -233.7 ps, then -106.3 ps once repair stopped at its limit (RSZ-0060)
       after 4,007 buffers

The gated branches are the cause: a register behind one of the top's clock
gates sits up to 480 ps after an ungated one, and the partitions' pins were
driven 285 ps after the clock port. With 4,007 hold buffers in the channels,
global routing then ran round after round of extra iterations to remove
overflow (GRT-0101, GRT-0102), and was stopped after 86 minutes without
having cleared it.

A trial took the partitions' pins off the tree too and gave each a buffer of
its own, fed from the clock port's net. The bank's pin then saw the clock at
109 ps, but the top's registers still spread from 116 to 716 ps, so the
gated branches are the larger part. The tree builder's -balance_levels,
which would address that, is obsolete in this OpenROAD (CTS-0132). A third
trial clustered the macro tree's sinks as the registers' are (20 sinks within
40 um) and left the spread where it was (303.9 to 785.9 ps). None of the
trials is in the flow.

The next tree for the top is a trunk of its own in the channels: buffers
placed by hand that feed the partitions' pins early by their insertion delay,
and the top's gate and register leaves at one depth, with the tree builder
run below the trunk's taps only.

The trunk of our own
--------------------

flow/top_clock.tcl (doc/timing.rst, "Clock trees and hold") replaced the
stock tree at the top. The figures below are from rehearsals by hand on the
top's placement against the partitions' views of that time (the bank's from
its routing without the ECO stage, the tile's from its second routing), with
the flow of 27f7a47; they are not sign-off's.

.. list-table::
   :header-rows: 1

   * - hadar_dce, 9_cts and 10_hold, SS
     - stock tree (above)
     - trunk, first rehearsal
     - trunk with gate trees cut at 60 um
   * - register clock insertion, clk_core
     - 304.6 to 785.7 ps
     - 420 to 550 ps, 1,292 of 3,857 at 480 to 490 ps
     - targets 523.5 to 547.3 ps after three rounds
   * - delay buffers ahead of the taps
     - none
     - 211
     - 302
   * - setup WNS after the tree's repair
     - -330.3 ps
     - +11.3 ps
     - +11.2 ps
   * - hold WNS after repair, hold buffers
     - -106.3 ps, 4,007 (limit reached)
     - +10.0 ps, 1,499
     - +9.6 ps, 3,542
   * - global route overflow
     - not cleared in 86 min
     - 4,851 (scan nets across the bank, four north-south nets)
     - 0, with the scan ring and the channel derating of 27f7a47

In the first rehearsal a clock gate whose 28 registers the placer had spread
from the south channel to the north one (u_sequencer.u_act_request_gate) got
a 300 um wire in its tree and 423 ps of clock slew at its far registers, and
hold repair stalled at -88.6 ps on them. Cutting clock wires at 60 um fixed
the slew and let hold repair finish, at the price of that gate's skew and
about twice the hold buffers. The first global route overflowed where scan
bands crossed the bank (nine nets) and where four north-south wires ran over
it: the global router gives M7 no capacity over the partitions. The scan
chains now follow the ring of channels, and the top's M3 and M5 are derated
by 15% instead of 25% (M7 by 10%).
