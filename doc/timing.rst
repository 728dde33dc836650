Hadar-DCE timing
================

Hadar-DCE runs its core at 1.0 GHz and its register port at 100 MHz. The engine
is timed at three levels: the tile and the bank on their own, each against the
share of the period that the partition plan gives it, and the top with the
partitions read as macros. This section gives the clocks, the modes, the port
budgets and the derates on the memories, and how the figures were found. The
constraints are in constraints/, one file for each level and mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - levels
   * - clk_core
     - 1.0 ns
     - 10 ns
     - all
   * - clk_cfg
     - 10 ns
     - 10 ns
     - top

The two clocks are asynchronous. Each has 30 ps of setup and 8 ps of hold
uncertainty in both modes. Cells and nets are derated by 5% early and late.
Setup is judged at SS, hold at SS and FF, and power at TT. The SDC is in ps
and fF, the units of the cell libraries, which the flow therefore reads before
the memory views.

Modes
-----

.. list-table::
   :header-rows: 1

   * - file
     - scan_en
     - used by
   * - LEVEL_func.sdc
     - 0 by case analysis
     - sign-off, functional mode
   * - LEVEL_shift.sdc
     - 1 by case analysis, both clocks at 10 ns
     - sign-off, shift mode
   * - LEVEL_flow.sdc
     - free
     - placement and repair

The flow file is the functional one with scan_en left free, so that hold
repair also sees the shift paths into the scan inputs. Since scan_en only
changes between shift clocks and sign-off holds it constant in both modes, the
flow gives its paths the shift period by a multicycle of 10. The partitions'
flow files set no driving cell, because the same file writes their timing
views and write_timing_model would count the clock driver into every arc.

In the functional mode the top's scan_in bits have a false path. Every
scan_in bit reaches only the SI pin of its chain's first flop, through
buffers, and every scan flop takes SI only while SE is high. SE is driven
from scan_en through buffers alone, and the functional mode holds scan_en at
0 by case analysis, so no value on a scan_in bit can reach a register's state
in this mode. The shift mode times the same paths at its 10 ns period. Before
the exception, flat timing at SS read -32.0 ps from scan_in[0] into
u_tile0's first chain register after the 400 ps port budget, a path that can
never launch a functional value. make scan-ports checks the three facts on
the routed netlists of every level (flow/scan_ports.tcl): the fan-out of
each scan_in bit, the drivers of every SE pin, and each SDFH master's next
state with SE low. It fails on a data pin moved onto a chain input and on an
SE pin cut off (make scan-ports-faults). The flow's file keeps hold on these
paths and gives up only setup, since shift runs at 10 ns.

Synthesis maps to RVT cells at SS for delay at the 1.0 ns period. Placement
repair may swap cells to LVT. The flow does not load SLVT, so no cell is SLVT,
against a limit of 32% of cells.

Top ports
---------

Budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), so they follow the clock tree once it is built. Inputs
are driven by BUFx2_ASAP7_75t_R, the clocks by BUFx8_ASAP7_75t_R, and every
output drives 5 fF. The minimum delay outside is zero on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, outside
     - shift, outside
   * - act_*
     - clk_core
     - 450 ps
     - 4.0 ns
   * - wgt_*
     - clk_core
     - 400 ps
     - 4.0 ns
   * - res_*
     - clk_core
     - 500 ps
     - 4.0 ns
   * - cfg_*
     - clk_cfg
     - 4.0 ns
     - 4.0 ns
   * - rst_core_n, scan_en, scan bits 0 to 11
     - clk_core
     - 400 ps
     - 4.0 ns
   * - rst_cfg_n, scan bit 12
     - clk_cfg
     - 4.0 ns
     - 4.0 ns

Partition budgets
-----------------

Every partition port is registered inside its partition, and the top's
units register what they send to a partition and what they take from it. A
path across an interface therefore holds only three parts: the sender's
clock-to-output and its wire to the edge, the top's channel, and the
receiver's wire from the edge to its input register with its setup time.

Each partition takes 40% of the period (400 ps) inside. That holds a
register's clock-to-output of about 50 ps at SS, a port buffer, and more than
the 100 um that separate a port from the farthest register that it feeds in
either partition. The channel keeps the remaining 20% (200 ps) for the longest
crossing at the top: the weight writes and layer descriptors that run from
one edge channel past the bank to the far tiles, about 230 um. Seen from a
partition, the outside is then the other side's 400 ps and the channel's
200 ps, which is 600 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - outside, input and output
     - inside
   * - func
     - 1.0 ns
     - 600 ps
     - 400 ps
   * - shift
     - 10 ns
     - 6.0 ns
     - 4.0 ns

The minimum outside delay is zero, the earliest that a register on the other
side can change its output, so that hold is judged at the partition's edge
without credit from the channel.

The partition reset rst_n is the one port that is not registered inside. It
resets the registers and also opens every clock gate (the wrapper's enable is
ORed with the reset), and a gate's clock pin sits about 150 ps ahead of the
registers' on the built tree, where its enable must also meet the gate's
setup of about 85 ps. With 600 ps outside, the bank's reset paths to its
generator and fill gates missed by up to 60 ps after the tree. The reset
comes from the top's reset synchronizer through buffers alone, so its budget
is 300 ps outside and 700 ps inside, in the SDC and in each partition's
sign-off configuration.

Crossings
---------

All paths between clk_cfg and clk_core end on the first stage of a two-flop
synchronizer (dce_sync2: the command and answer toggles, the Gray-coded
status and layer count, and each domain's reset seen from the other) or on the
registers that copy the command fields, which stay static until the
synchronized toggle has arrived. They are bounded at 1.0 ns in both
directions with ``set_max_delay -ignore_clock_latency``, and their hold checks
are removed, since the edges of the two clocks are unrelated.

The reset pins are asynchronous and enter only their synchronizers. Each is
bounded at its port budget plus 600 ps inside the engine, 1.0 ns for
rst_core_n and 4.6 ns for rst_cfg_n in the functional mode and 4.6 ns for both
in the shift mode, again without clock latency and without hold. The bound
includes the port budget because OpenSTA counts the input delay into a path
that starts at a port.

Memory derates
--------------

The fakeram and fakeregfile macros come with typical views only. Their
delays are scaled to the other corners by the kit's own ratio between the
corners, taken from every cell delay table of the INVBUF and SIMPLE
libraries of the RVT flavour, entry by entry (flow/macro_derate.py).

.. list-table::
   :header-rows: 1

   * - ratio
     - cells
     - entries
     - median
     - mean
     - 5% to 95%
   * - SS / TT
     - 93
     - 25,088
     - 1.440
     - 1.434
     - 1.272 to 1.592
   * - FF / TT
     - 86
     - 21,952
     - 0.727
     - 0.726
     - 0.668 to 0.782

Seven cells (HAxp5, XNOR2xp5, XNOR2x1, XNOR2x2, XOR2xp5, XOR2x1 and XOR2x2)
have tables of another shape at FF than at TT and are left out of the FF
ratio. The median is applied, with 10% on either side for the estimate, by
``set_timing_derate -cell_delay`` on the macros' library cells. The SDC picks
the pair by the corner's role (SIGNOFF_ROLE).

.. list-table::
   :header-rows: 1

   * - corner
     - early
     - late
   * - SS
     - 0.90
     - 1.58 (1.44 x 1.10)
   * - TT
     - 0.90
     - 1.10
   * - FF
     - 0.65 (0.727 x 0.90)
     - 1.10

The unscaled side stays at the typical view's 10%, which is pessimistic for
hold at SS and for setup at FF. The macros' setup and hold requirements are
not scaled, since ``-cell_delay`` does not reach timing checks.

Clock trees and hold
--------------------

Each level builds its tree from its clk_core pin (flow/clock_tree.tcl), and
the top also from clk_cfg. The tree builder would put the SRAMs on a tree of
their own, clocked well before the registers that feed them, so their clock
pins are taken off before the tree is built and each is then connected to the
leaf of its own clock net nearest to it. Tree buffers are LVT (BUFx4, BUFx8
and BUFx12f), leaf clusters hold about 20 sinks within 40 um, and tree wires
are estimated on M5, whose resistance is under half of what the platform
assumes for clocks.

The top builds its clk_core tree in three parts (flow/top_clock.tcl). The
tree builder alone put the top's clock gates and the partitions' pins on one
tree and delayed the ungated registers behind it, and over this floorplan its
upper levels ran long unbuffered wires across the partitions: the top's
registers spread from 305 to 786 ps (runs/top_clock_tree.rst).

* Taps. The top's clock sinks are binned in squares of 60 um, ungated
  registers and clock gates apart, and gates also by the number of registers
  behind them (up to 21, up to 70, more), since those get trees of different
  depth. Each bin gets a tap buffer at its sinks' centre. The tree builder then builds only below the taps and the
  clock gates (clock_tree_synthesis -clk_nets), and the clk_cfg tree.
* Trunk. From a root buffer beside the clock port, a BUFx24 every 55 um on
  the shortest path through the channels reaches every tap and a buffer
  beside each partition's clock pin; paths that share a start share its
  buffers.
* Balance. Each tap's registers (for a clock gate's tap, the registers behind
  the gates), and each partition's registers, taken as its pin's arrival plus
  the mean of the early and late clock-tree-path arcs of its slow view, are
  brought to the latest of them by LVT delay buffers ahead of the tap. Three
  rounds measure at SS, the first assuming 25 ps a buffer.

One register is clocked early on purpose: the top's own copy of the core
reset, 100 ps ahead of the others at SS. It opens clock gates across the
channels, whose clock pins lie about 150 ps ahead of the registers on the
tree. It stands beside the synchronizer near the clock root
(flow/top_places.tcl), since only a tap near the root can lead the others:
drawn to the north channel, its tap set the latest target of the balance and
every tap came out 120 ps later. Each partition's rst_n comes from a copy of
its own beside the pin, on the common tree.

Four clock gates are clocked late on purpose: each tile's field gate
(u_sequencer.g_tile_fields), whose registers stand beside that tile's pins at
the die's edges, is balanced 60 ps after the other targets at SS on a tap of
its own. Their D paths run from the sequencer's slot select across the
engine, and on the common tree tile 1's missed setup by 21.1 ps in the
sign-off of the fourth pass (run 12), while their Q paths into the tile kept
over 500 ps at SS. On that layout their D paths kept 76 to 169 ps of hold at
FF and their Q paths 24 ps; a later clock takes from the first and adds to
the second.

Once the tree is built the SDC is read again, so that every port budget
counts from the built tree's mean arrival. In a partition, the registers on
port paths must then be clocked within 50 ps of that mean at every corner.
flow/port_balance.tcl finds them (the flops reached from a data input through
logic, and those that reach an output; scan ports aside) and moves the early
registers of every clock net that carries one more than 40 ps before the mean
behind a BUFx4 of their own, one tree level down, in up to three rounds. In
the first full pass the bank's tree left 21 of its 938 port registers up to
63.3 ps early after routing, on leaves near the root and on one register hung
on a level-3 net; the placement estimate read the same registers 2 to 4 ps
earlier. On the bank the step moved 130 registers on eight nets, and the
estimate's worst port register went from 67.4 ps early to 47.8 ps late
(the estimate also reads the late side about 9 ps later than the routed tree).
On the tile it moves none. Setup is then repaired at SS. Hold
is then repaired in a session that loads SS and FF together (flow/hold.tcl),
with 10 ps in hand for routing. A session takes one role for the memories'
derates, and the hold session takes the fast one, whose early derate binds
hold, so setup through the memories is read there with the typical late
derate and is repaired again at SS after global routing. BUFx2 serves as the
hold buffer, since the platform's HB delay cells are barred with the other
fractional drives.

At the top, repair_timing left hold misses (RSZ-0064) on scan inputs of
registers behind the sequencer's descriptor gate, which are clocked about
200 ps after the neighbours that feed them (-38.5 ps after 678 buffers).
flow/hold_patch.tcl then puts one BUFx2 in front of each register input still
under the margin, round by round, where the input keeps 60 ps of setup; on
the top it took 109 buffers in six rounds to reach +9.9 ps. The routed hold
stage runs it too at the top.

Routed hold
~~~~~~~~~~~

Hold that routing takes away is repaired on the routed block
(flow/route_eco.tcl, stage 13_eco). The stage extracts the block, reads it at
FF alone with sign-off's port drivers, reads the SDC again once the
parasitics are in (the port budgets count from the extracted tree) and the
parasitics again after it. Read so, the tile's worst hold was -5.3 ps, the
figure sign-off gave. A block that keeps 1 ps is left as routed; otherwise
repair aims at 5 ps, only the new cells are placed, and the block is routed
again from its updated guides. The router in this OpenROAD has no
incremental mode: with the old wires kept, its first pass rerouted every net
over them and the run broke (checkConnectivity, then a crash), so every
signal wire is removed first.

At the top the stage loads SS beside FF (the top has no generated clock, so
the corners' clock latencies do not mix) and repairs slew, load and wires
over 100 um, then setup with 5 ps in hand, before hold, which then keeps the
setup that is left (``-setup_margin 0``); only new and resized cells move.
In the first routed top, hold repair at FF alone had put five buffers on the
core reset's stem, and sign-off read -94.6 ps at SS from it to four
clock-gate enables, whose clock pins sit at their taps, before the
registers.

Routing the whole top again in 13_eco moves its timing by up to 17 ps, so
the top ends with a stage of its own, 14_fix (flow/route_fix.tcl): it reads
13_eco's extracted wires at SS and FF, repairs slew, setup (3 ps in hand)
and hold (4 ps in hand) in that order, places only new and resized cells,
removes the wires of the nets whose pins changed or whose cells moved, and
routes only those, every other wire staying as routed. In the third pass it
took the top from setup -6.5 ps, hold -7.5 ps and four slew misses to
+2.4 ps and +4.6 ps with none (38 cells added, 83 nets routed again), the
figures that sign-off then gave.

Long wires at the top
~~~~~~~~~~~~~~~~~~~~~

The sequencer's static layer fields and the weight buses run 180 to 260 um
along the channels to two tiles each. The first routed top's sign-off read up
to 466 ps of slew at SS (limit 320) on 80 of their drivers, which the
placement and global-route estimates had put under the limit. At the top,
repair_design therefore gives every wire over 100 um a repeater, whatever the
estimate, at 7_repair, in each setup round of global routing and in the
routed stage. The top's clock leaves are cut at 40 um, as the bank's: at
60 um the routed leaves behind the second descriptor gate still spanned
86 um with seven registers, and 88 registers saw up to 114.4 ps of clock slew
at TT (limit 60).

Loop margin in the flow
~~~~~~~~~~~~~~~~~~~~~~~

The bank's flow SDC gives the clock pins of the arbitration loop's registers
(the generators', and each bank's address, enable and write registers) 130 ps
of setup uncertainty instead of 30, so that repair keeps 100 ps on the loop
for the functional ECO. A pin's uncertainty replaces its clock's for both
checks, so their hold uncertainty is set again to 8 ps; without that line
hold repair missed the generators' scan paths by 4.7 ps at sign-off. Sign-off's
SDCs do not have the extra margin, and flow/loop_report.tcl measures the
loop against them. The partition's views are written without it, since the
top would read it into the ports' setup arcs.

Placed timing
-------------

The figures below are worst and total negative slack at SS after detailed
placement, with parasitics estimated from placement and no clock tree, read
with the functional constraints (``make LEVEL-report``).

.. list-table::
   :header-rows: 1

   * - level
     - WNS
     - TNS
   * - dce_tile
     - +17.0 ps
     - 0
   * - dce_bank
     - +15.5 ps
     - 0
   * - hadar_dce
     - +17.5 ps
     - 0

The top's worst path runs from the sequencer's slot registers in the south
channel (u_sequencer.g_slot[0].slot_wgt_half) to the weight loader's word
count in the north channel (u_weight_loader.remaining). It crosses the
engine's height three times through its logic, so its slack follows where the
placer puts the two units: 17 ps in the placement above, and 205 to 234 ps
short in three earlier placements of the same top netlist. It needs a
register stage in the RTL rather than more repair. In the bank, the worst
path that ends at the generators' registers has 16 ps of slack, short of the
100 ps that the arbitration loop should keep, and the worst that ends at the
bank address registers 176 ps (``make bank-loop``).

Routed timing
-------------

The partitions were routed with the routed hold stage and judged by sign-off
with extracted parasitics and propagated clocks (runs/full_pass.rst; the
first routing is in runs/first_routed.rst). Figures through an SRAM are
estimates on its typical view. Insertion is flow/clock_report.tcl's, at SS.

.. list-table::
   :header-rows: 1

   * - level
     - setup, func, SS
     - hold, func and shift, FF
     - register clock insertion, SS
   * - dce_tile
     - +30.0 ps
     - +3.9 ps
     - 196.6 to 231.1 ps
   * - dce_bank (second pass, runs/second_pass.rst)
     - +22.8 ps
     - +4.8 ps
     - 221.2 to 323.6 ps

In the first full pass some registers of the bank's round and step ports hung
one leaf level above the rest (round_class_reg[6] on a level-3 net behind a
wire buffer), which failed sign-off's port skew (63.3 ps against 50). With the
port balance the bank's port skew is 40.3 ps at SS. The routed top's
figures and misses are in runs/second_pass.rst; its tree rehearsals are in
runs/top_clock_tree.rst.

Views and flat timing
---------------------

The top's sign-off reads each partition through its timing view, and flat
timing (flow/flat_timing.tcl) reads every level's routed netlist and
parasitics. write_timing_model sets the SDC's derates aside and measures every
input for an ideal edge, so views written by it alone read the tile's inputs
optimistically: on the routed engine of RTL 2fa3ae3, flat timing at SS found
-20.1 ps through u_tile0/rst_n where the tile's view gave +30.1 ps
(runs/closure.rst).

flow/views.tcl therefore writes each view in two steps. write_timing_model
gives the arcs and tables, and the same session, with the derates in force,
measures each input's setup and hold constraint and each output's arc again
by write_timing_model's own formula. A setup constraint is the data delay
from the pin to the register less the clock delay from the clock pin to it,
plus the setup time, the worst over the pin's endpoints. A hold constraint is
the reverse. The output arcs move by the derated arrival less the plain one.
The clock tree paths scale as a register's clock arrival does. The slow and
typical views are written for a 150 ps edge at every input, and the fast
view keeps an ideal edge, which gives the earliest data inside and so the
least hold slack.

The top must not deliver a slower edge than 150 ps at any partition input.
An SDC cannot name a pin of a macro, and a max_transition written into the
views binds global placement, which reads it against its early estimates:
with a bound of 100 ps it added 1,023 buffers, and the top's global route
then overflowed (runs/closure.rst). The bound is therefore applied where it
costs only the nets over it: the top's 14_fix stage sets a max transition of
150 ps on the whole top before its slew repair, and make interface-SS fails
when any partition input of the routed top sees a slower edge (the scan
inputs, timed only in the shift mode at 10 ns, are left out). On the third
pass's top the check fails, with three pins at 155.7 to 162.3 ps.

make interface-SS and make interface-FF read the routed top through the
views and flat, pin by pin, for the 20 worst partition pins of each reading
(flow/interface_views.tcl and flow/flat_timing.tcl). Read with views written
for a 100 ps edge, the third pass's top gave views below flat timing at
every pin listed, by 2.5 to 28.8 ps on setup at SS and by 2.8 to 3.8 ps on
hold at FF, so the top's sign-off is conservative at the partitions' edges.
The figures on the closure's top are in runs/closure.rst. The margin comes from
the edge the views are written for, which is slower than most pins see, from output arcs taken
at a lumped load where flat timing sees the routed wire, and from the
clock's common path, which flat timing credits and a view cannot.
