Hadar-DCE integration
=====================

Hadar-DCE is delivered as one hard block, ``hadar_dce``, of 351.864 x 234.360 um
in ASAP7. It holds the top's own logic in its channels, one bank partition
(``u_bank``, ``dce_bank``) in the middle and four tile partitions
(``u_tile0`` to ``u_tile3``, ``dce_tile``) in its corners. The core runs at
1.0 GHz on clk_core and the register port at 100 MHz on clk_cfg. The engine
routes up to M7, and a third of the M7 tracks over it are left free for the
chip's links. The ports and registers are specified in doc/interface.rst.

Figures in this document name the run that gave them. The top at the
current RTL (CL-1 to CL-3 in doc/design_review.rst) was signed off in the
fifth pass (runs/closure.rst, run 16), and the release run of release 1.0
(commit af29e3e) rebuilt and signed off that layout and the ECO
revision from a clean checkout (runs/release.rst).

Hand-off
--------

``make handoff`` writes the base revision to build/handoff/base and the ECO
revision to build/handoff/eco. It depends on the flow stages that make each
input, so from a clean checkout it builds every level first, and for the ECO
revision the ECO bank and its views (``make eco-bank eco-views``).
FLOW_BUILD names the build folder that it reads and writes (build by
default). A revision's folder replaces the previous one only once every file
is there, and the target fails on any input that is missing or empty.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - hadar_dce.gds
     - the engine with each partition's layout in place
     - ``make top-gds`` (base), the same stream with the ECO bank's GDS (ECO)
   * - dce_tile.gds, dce_bank.gds
     - each partition's layout
     - ``make tile-gds bank-gds``, ``make eco-bank``
   * - hadar_dce.lef
     - the engine's abstract
     - flow/handoff_views.tcl
   * - dce_tile.lef, dce_bank.lef
     - the partitions' abstracts, as the top reads them
     - flow/views.tcl
   * - NAME_slow.lib, NAME_typical.lib, NAME_fast.lib
     - timing views at SS, TT and FF of the engine and of each partition
     - flow/handoff_views.tcl, flow/views.tcl
   * - hadar_dce.v, dce_tile.v, dce_bank.v
     - each level's routed netlist
     - flow/final.tcl
   * - hadar_dce_engine.v
     - the engine as one hierarchy (the top, one dce_tile and one dce_bank)
     - flow/handoff.mk, linked by flow/handoff_netlist.tcl
   * - hadar_dce.spef, dce_tile.spef, dce_bank.spef
     - each level's extracted parasitics
     - flow/final.tcl
   * - hadar_dce_func.sdc, hadar_dce_shift.sdc
     - the engine's constraints by mode, with their values resolved
     - flow/handoff_sdc.tcl
   * - MANIFEST.md
     - each file's size, checksum, make target, source and source databases,
       the commit, and whether each stage folder's recorded inputs match it
     - flow/handoff_manifest.py

The flow extracts at one RC corner only, since the platform's extraction
rules (rcx_patterns.rules) hold one. Each SPEF therefore serves SS, TT and
FF alike. For a flat reading, hadar_dce.spef is read for the top, dce_tile.spef
under each of u_tile0 to u_tile3 and dce_bank.spef under u_bank, as
flow/flat_load.tcl does.

On the fifth pass's layouts (run 16) and the ECO bank built on them,
``make -j 2 handoff`` wrote both revisions in 12 minutes, 24 files each. The
ECO revision's manifest lists 11 files that differ from the base's:
hadar_dce.gds, the engine's three timing views, hadar_dce_engine.v, and the
bank's GDS, three timing views, netlist and SPEF. The bank's abstract is the
same in both, since the ECO keeps its outline and pins. Read at SS with the
base revision's resolved functional SDC, the routed engine's worst slack is
+12.2 ps for setup and +19.1 ps for hold. The release run (runs/release.rst)
built both revisions' hand-off again from a clean checkout, 24 files and a
manifest each.

Pins
----

All signal pins are on M5, 0.024 x 0.192 um, two M5 tracks (0.096 um)
apart, in one row centred on the north edge and one on the south edge
(flow/floorplan.tcl). Each row runs from west to east in the order of the
table, each bus in ascending bit order. Budgets are the delay allowed outside the engine,
counted from the mean clock arrival at its registers, with a minimum of 0 on
every port. Every input is driven by BUFx2_ASAP7_75t_R in sign-off, the
clocks by BUFx8_ASAP7_75t_R, and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - edge
     - clock
     - func, outside
     - shift, outside
   * - act_tdata[127:0], act_tlast, act_tready, act_tvalid
     - in, in, out, in
     - north
     - clk_core
     - 450 ps
     - 4.0 ns
   * - wgt_tdata[63:0], wgt_tlast, wgt_tready, wgt_tvalid
     - in, in, out, in
     - north
     - clk_core
     - 400 ps
     - 4.0 ns
   * - clk_core, rst_core_n, clk_cfg, rst_cfg_n
     - in
     - south
     - the clocks, and their asynchronous resets
     - rst_core_n 400 ps, rst_cfg_n 4.0 ns
     - 4.0 ns
   * - scan_en, scan_in[12:0], scan_out[12:0]
     - in, in, out
     - south
     - clk_core, bit 12 clk_cfg
     - 400 ps, bit 12 4.0 ns, a false path from scan_in
     - 4.0 ns
   * - res_tdata[63:0], res_tlast, res_tready, res_tvalid
     - out, out, in, out
     - south
     - clk_core
     - 500 ps
     - 4.0 ns
   * - cfg_ack, cfg_addr[7:0], cfg_rdata[31:0], cfg_req, cfg_wdata[31:0], cfg_we
     - out, in, out, in, in, in
     - south
     - clk_cfg
     - 4.0 ns
     - 4.0 ns

On the fifth pass's top (run 16) the north row spans x = 166.428 to
185.340 um (198 pins) and the south row x = 167.628 to 184.140 um (173 pins).
The figures are pin centres from the engine's west edge, read from the run's
build/top/final.def.

Supplies and M7
---------------

The engine has one supply, VDD, and one ground, VSS. Their pins are the
top's M7 straps, 0.544 um wide, which run the full height of the core
with one VDD and one VSS strap in each 6.144 um period. In the fifth pass's
DEF (run 16, build/top/final.def) they span y = 0.531 to 233.829 um, and
there are 57 of each. The chip feeds every strap from above M7, as the IR
figures below assume. The corners are those of the cell libraries, SS at
0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C.

A third of the M7 tracks stay free across the whole engine for the chip's
links. A stripe 2.048 um wide (32 tracks) is kept at the start of every
6.144 um period (96 tracks), counted from the engine's west edge, over the
channels and the partitions alike. In the fifth pass's DEF the straps'
centres lie 0.7 um (VSS) and 2.444 um (VDD) past the end of each stripe.
Neither the engine's signals nor its supplies use the stripes, which make
final-check-top verifies. On the fifth pass (run 16) it found 58 stripes,
33.6% of the width, with no signal in them. The last stripe, at the east
edge, lies beyond the last pair of straps. The engine's abstract
obstructs M1 to M6 whole and M7 by the top's own shapes, so a router sees
the stripes open. Layers above M7 are free.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - clk_core
     - 1.0 ns
     - 10 ns
     - the core, the streams, scan bits 0 to 11
   * - clk_cfg
     - 10 ns
     - 10 ns
     - the register port, scan bit 12

The clocks are asynchronous to each other. Each carries 30 ps of setup and
8 ps of hold uncertainty, and cells and nets are derated by 5% early and
late. Every path between the clocks ends on a two-flop synchronizer or on a
register that copies fields held static by a handshake, and is bounded at
1.0 ns without clock latency and without a hold check.

Clock insertion on the fifth pass's top (run 16), from its clock pins to
the top's registers at SS (``make clock-top``, build/top/clock_report.log),
is 411.0 to 853.8 ps on clk_core (mean 700.1 ps, 3,982 register clock pins)
and 133.3 to 279.3 ps on clk_cfg (mean 167.2 ps, 338 pins). The timing views
carry the engine's insertion as clock tree path arcs on both clock pins, and
every input constraint in them is measured at the clock pin, insertion
included.

Resets
------

Both resets are active low and asynchronous at the pin, and each enters a
two-flop synchronizer in its own domain. The core's logic and each
partition take the core reset from a registered copy of that synchronizer's
output.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - acts
     - bound in the SDC
   * - rst_core_n
     - five clk_cfg periods (50 ns at 100 MHz)
     - from the fourth clk_core edge after the pin falls to the fourth after
       it rises
     - budget plus 600 ps plus the mean clk_core arrival, no hold
   * - rst_cfg_n
     - five clk_cfg periods (50 ns at 100 MHz)
     - from the third clk_cfg edge after the pin falls to the third after it
       rises
     - 4.0 ns plus 600 ps plus the mean clk_cfg arrival, no hold

Both clocks must run at their rated periods while either reset pin is low.
The minimum lengths hold whichever reset is applied alone, and with both
applied together the whole engine resets. No order between them is
required. rst_core_n alone keeps the descriptor registers, and rst_cfg_n
alone lets a running layer complete (doc/interface.rst, Resets). Computed
by the table's formula from the fifth pass's mean arrivals at SS (run 16,
Clocks above), the bounds are 1,700.1 ps (rst_core_n) and 4,767.2 ps
(rst_cfg_n) in the functional mode and 5,300.1 and 4,767.2 ps in the shift
mode. The sign-off of run 16 resolved the two SDCs at SS to 1,700.4 and
4,767.2 ps in the functional mode and 5,300.4 and 4,767.2 ps in the shift
mode.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - clk_core
     - clk_cfg
   * - func
     - 0
     - 1.0 ns
     - 10 ns
   * - shift
     - 1
     - 10 ns
     - 10 ns

Every flop is a scan flop (SDFH), and every clock gate's test enable is on
scan_en, so the shift mode opens all gates. Each chain holds one clock
domain and has its own scan_in and scan_out bit. Each SDFH stage of a chain
inverts, so a chain with an odd number of flops returns the inverse of what
was shifted in. scan_en switches only between
shift clocks, and both modes hold it constant.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains of
     - clock
     - flops a chain
     - scan_out
   * - 0 to 7, two a tile
     - u_tile0 to u_tile3
     - clk_core
     - 1,666
     - as shifted in
   * - 8, 9
     - u_bank
     - clk_core
     - 1,707
     - inverted
   * - 10, 11
     - hadar_dce
     - clk_core
     - 1,988 and 1,989
     - as shifted in, inverted
   * - 12
     - hadar_dce
     - clk_cfg
     - 338
     - as shifted in

The lengths are those of ``make scan-top`` on the fifth pass's layouts
(run 16), 13 chains and 21,057 flops in all. In the ECO revision the bank's
chain 0 (scan bit 8) holds 1,713 flops and its chain 1 1,707 (the placed
patch, eco/README.md), so scan bit 8 still returns the inverse.

Chip-level constraints
----------------------

hadar_dce_func.sdc and hadar_dce_shift.sdc are constraints/hadar_dce_func.sdc
and constraints/hadar_dce_shift.sdc read on the routed top at SS and written
by write_sdc, so that they read without sign-off's sdc.tcl. The port budgets take
the register nearest the mean clock arrival as their reference pin, and the
reset bounds hold the slow corner's mean arrival. Read again in a session of
their own, they give the same worst setup and hold slack at SS as the
committed files, which ``make handoff`` checks. The reference pins are
registers inside the engine, so the files apply where the engine is read
from its netlist. The drivers, loads and port delays in them are the engine's
own boundary, which chip integration replaces with the chip's. The following
are kept wherever the engine is timed, from its netlist or from its views:

* scan_en is held at 0 by case analysis in the func mode and at 1 in the
  shift mode, with both clocks at 10 ns in the shift mode.
* Every scan_in bit has a false path in the func mode, since each reaches
  only SI pins that scan_en, held low, leaves unselected (``make
  scan-ports``).
* Paths between clk_core and clk_cfg are bounded at 1.0 ns in both
  directions without clock latency, and have no hold check.
* Each reset pin keeps its bound from the table above, without clock latency
  and without a hold check.
* Every engine input sees an edge of at most 150 ps at the slow and typical
  corners, which the timing views assume.

Views
-----

The timing views are Liberty models from write_timing_model, written one
corner a session so that no corner's clock-to-output reaches another. The
engine's views were written from constraints/hadar_dce_flow.sdc without its
driving cells, which write_timing_model would count into every arc, with
both partitions read through their own views of the same corner. The SDC's
derates are set aside by write_timing_model, so each input's setup and hold
constraint and each output's arc are measured again with them, as
flow/views.tcl does for the partitions. Each input is measured against the
clock of its budget, and scan_en, which reaches registers of both clocks,
against each capture clock. The slow and typical views are
written for a 150 ps edge at every input and the fast view for an ideal
edge, which gives the least hold margin.

The views have these limits:

* The SRAMs (fakeram_256x128, fakeram_256x64, fakeregfile_128x64) have
  typical views only. Their delays are derated to each corner by the kit's
  own cell ratios with 10% on either side (SS 0.90 and 1.58, TT 0.90 and
  1.10, FF 0.65 and 1.10, early and late), and their setup and hold
  requirements are not scaled, so every figure on a path through an SRAM is
  an estimate (doc/timing.rst, Memory derates).
* An input edge slower than 150 ps makes the slow and typical views
  optimistic. The bound is not written into the views as a pin limit.
* One view serves both modes, since the flow SDC leaves scan_en free. The
  flow gives scan_en's paths the shift period, so its arcs hold for the shift
  mode only, and its hold arcs to clk_cfg keep write_timing_model's values
  without the derates, since the flow SDC bounds those paths by a maximum
  delay without hold.
* The scan_in bits have hold arcs only, since the flow times them for hold
  alone, and the reset pins have setup arcs only, from their bounds.
* The engine's views model the partitions through the partitions' own views,
  and a view gives output arcs at a lumped load where flat timing sees the
  routed wire. On the fifth pass's top (run 16), with views at a 150 ps
  edge, the partitions' views gave less slack than flat timing at every pin
  compared. At SS the 20 pins with the least view slack read 17.3 to 30.5 ps
  below flat timing (runs/interface_SS.txt), and the 16 of flat timing's 20
  worst pins that have a view figure read 15.6 to 25.6 ps below it. At FF
  the 20 pins with the least hold slack read 3.2 to 5.8 ps below flat timing
  (runs/interface_FF.txt). The engine's views have not been compared with
  flat timing.

For sign-off at chip level the engine can be read flat instead, from
hadar_dce_engine.v and the three SPEF files.

Power and IR drop
-----------------

Each level's sign-off holds its own share of the static drop, and the drops
of a partition and of the top add for a cell inside the partition. Sign-off
feeds each net over the engine's M7 strap pins, so the figures count from
the straps and leave out the chip's own grid.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - static drop, sign-off
     - power at TT, sign-off
   * - dce_tile
     - 2%
     - 0.762%
     - 34.0 mW
   * - dce_bank
     - 2%
     - 0.66%
     - 79.2 mW
   * - hadar_dce
     - 1%
     - 0.76% on VDD, 0.79% on VSS
     - 220.6 mW
   * - worst partition plus top
     - 3% a rail
     - 1.55%
     -

The figures are sign-off's on the partitions as signed off and on the fifth
pass's top (run 16), and the sum is that of tests/ir/ir_share.py, the script
of ``make ir-share``, read on those sign-off results (runs/closure.rst,
runs/signoff.csv).

Revisions
---------

.. list-table::
   :header-rows: 1

   * -
     - base
     - ECO
   * - RTL
     - rtl/
     - rtl/ with eco/rtl.patch, which changes dce_bank_arbiter alone
   * - fill write against reads of its bank
     - granted only when no read wants the bank, with no bound on the wait
     - refused at most four times, then granted ahead of the reads
   * - read wait, full jobs at N = 256
     - at most 13,825 refusals
     - at most 19,010 refusals
   * - bank layout
     - build/bank, signed off (SIGNOFF PASS)
     - the base's routed bank with the patch (build/eco/bank), signed off
       (SIGNOFF PASS)
   * - top
     - the routed top
     - the same database, with the ECO bank's views and GDS
   * - engine sign-off (release run)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - hand-off
     - build/handoff/base
     - build/handoff/eco

Pins, outline, budgets, supplies and the M7 reservation are the same in both
revisions. The ECO hand-off differs from the base in the bank's files, in the
engine GDS, and in the files that hold or read the bank (the engine hierarchy
netlist and the engine's timing views). Its manifest compares each file's
checksum with the base hand-off, and ``make handoff-eco`` fails if any other
file differs.

The base revision suits a chip whose activation source can hold a beat while
act_tready stays low for the rest of a generator's job, which happens at
dilation 2 and 4 when a slab streams into one half while a layer reads the
other. The ECO revision bounds that wait at four refusals a write, at the
cost of a layer that reads while a slab streams taking longer than the layer
timing bound, by an amount not yet bounded (doc/interface.rst, ECO
revision). The ECO bank and the ECO engine are routed and signed off, and
their hand-off is built (runs/release.rst). The ECO revision misses the
requirement of under 60 gates added to the arbitration loop (open items).

Open items
----------

The list is the README's open list, with the rows of signoff/pending beside
the items they belong to, as they stand at this commit. Both revisions are
signed off at every level in the release run (runs/release.rst).

.. list-table::
   :header-rows: 1

   * - item
     - source
     - state
   * - fairness within a round
     - README
     - The read wait is bounded by the round and not within it. A generator
       whose stall bit is high between its presentations can lose every
       time until the others have used up most of their jobs, at most
       13,825 refusals in the base revision and 19,010 with the ECO at
       N = 256. The models reach the bound with two and three generators,
       and four are counted from them. Whether result collection can stall
       a generator in that pattern is not known.
   * - hold buffers at the top
     - README
     - Release 1.0's routed top holds 4,206: 2,564 on scan hops between
       clock leaves, 1,146 on stream inputs with a zero minimum delay, 370
       between top registers, 107 on register port inputs and 19 others
       (runs/top_hold.rst). Stitching the top's chains by clock leaf with
       lockup latches cut them to 1,716 on a trial top that failed sign-off;
       it is not part of the flow and runs at commit 9b435bc.
   * - the ECO's size and loop slack
     - README, signoff/pending eco_gates
     - The arbiter gains 10 flops, 52 logic gates and 26 buffers (78 against
       the requirement's 60). Two forms that mask the requests add 51 gates,
       but 362 and 288 cells on the routed bank, over the 250 allowed
       (runs/eco_gates.rst). The routed ECO bank adds 189 cells and moves
       none, and is signed off (SIGNOFF PASS). Its loop slack at SS, routed,
       is +68.6 ps at the generators and +215.2 ps at the bank address
       registers, against the base's routed +119.3 and +239.0 ps.
   * - the top's GDS
     - README
     - Release 1.0's hadar_dce.gds holds each standard cell's shapes two or
       three times, since its merge kept the platform's and both partitions'
       copies of each cell. The merge after release 1.0 (flow/merge_gds.py)
       defines each cell and macro once and points the partitions' layouts
       at those structures, and make handoff checks every library cell of
       both engine GDS files against the platform's (flow/gds_cells.py).
