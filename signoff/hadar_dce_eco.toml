# The engine of the functional ECO: the base top's layout, unchanged, with the ECO bank's views and layout in place.
# Its RTL is the copy of rtl/ that make eco-rtl patches under build/eco, so the top bench runs on the patched bank.
include = "signoff/hadar_dce.limits.toml"
design = "eco/hadar_dce.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/handoff/work/eco/hadar_dce.gds"

[[mode]]
name = "func"
sdc = ["constraints/hadar_dce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hadar_dce_shift.sdc"]

# hardened partitions
[[macro]]
name = "dce_tile"
lef = "build/views/dce_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/views/dce_tile_slow.lib", typical = "build/views/dce_tile_typical.lib", fast = "build/views/dce_tile_fast.lib" }

[[macro]]
name = "dce_bank"
lef = "build/eco/views/dce_bank.lef"
gds = "build/eco/bank/final.gds"
# the run that judged this bank: dce_bank_eco's, since the base revision's run judges a dce_bank too
report = "build/signoff/dce_bank_eco/report.json"
lib = { slow = "build/eco/views/dce_bank_slow.lib", typical = "build/eco/views/dce_bank_typical.lib", fast = "build/eco/views/dce_bank_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement, so their scan_out bits are tied low in the RTL"

# Clock-domain crossings between clk_cfg and clk_core (doc/spec.rst, "Register port and crossing" and "Clocks,
# resets and modes").
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta"]
reason = "the core reset enters through its own two-flop synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.meta"]
reason = "the register port's reset enters through its own two-flop synchronizer in clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["port_toggle", "answer_toggle", "done_gray", "core_status", "act_tlast_error", "u_sequencer.state", "u_weight_loader.tlast_error", "cfg_rst_n", "core_rst_top_n"]
reason = "the command and answer toggles, the Gray-coded layer count, the slot states and error levels, and each domain's synchronized reset pass two-flop synchronizers in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regport.g_shadow[*].shadow_*", "port_op", "port_slot"]
to = ["command_*"]
reason = "the command and the slot's shadow set stay static from the command toggle until the answer returns; clk_core copies them on the synchronized toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["answer_code"]
to = ["cfg_rdata"]
reason = "the result code stays static from the answer toggle until the next command; the port reads it on the synchronized answer toggle's edge"

# The functional SDC sets a false path from scan_in (doc/timing.rst), which makes it asynchronous in that mode.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_bank.scan_in", "u_tile*.scan_in"]
reason = "scan_in is read only while scan_en is high; in the functional mode scan_en is held low, so every scan flop selects its D input and scan_in reaches no register's next state (make scan-ports checks this on the routed netlists)"

# The ECO changes no cell, wire or pin of the top.
[frozen]
start = "build/top/final.def"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the ECO revision changes the bank partition alone, so the top keeps the base revision's database"
