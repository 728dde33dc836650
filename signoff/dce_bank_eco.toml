# The bank of the functional ECO. Its RTL and bench are the copies of rtl/ and tb/ that make eco-rtl eco-tb patch
# under build/eco; its layout is the base's routed bank with the patch of flow/eco_bank.tcl (make eco-bank).
include = "signoff/dce_bank.limits.toml"
design = "eco/dce_bank.json"

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/bank/final.odb"
gds = "build/eco/bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dce_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# A design holds at most twelve runs, and a release counts only the design's for coverage and mutants, so the
# design has the ECO's two runs and ten of the base bench's; the other two base runs stay as a second bench.
[[extra_bench]]
top = "dce_bank_tb"
files = ["build/eco/tb/bank/dce_bank_ref_pkg.sv", "build/eco/tb/bank/dce_bank_bench_pkg.sv",
  "build/eco/tb/bank/dce_bank_tests_pkg.sv", "build/eco/tb/bank/dce_bank_if.sv", "build/eco/tb/bank/dce_bank_tb.sv"]
plusargs = ["+test=stalls +seed=2", "+test=random +seed=3"]

# the clock is driven as at the top
[[timing.port]]
name = ["clk_core"]
driver = "BUFx8_ASAP7_75t_R"

# The reset opens every clock gate as well as resetting the registers, and comes from the top's reset
# synchronizer through buffers alone, so its budget outside is 300 ps.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# partition budgets: every other port is registered inside, so 600 ps of the period lie outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so scan_out is tied low in the RTL"

# The ECO changes the bank's logic and placement where its patch goes, and keeps the routed base's clock tree,
# ports, pins and outline. Its ten registers are the only new sinks of the tree.
[frozen]
start = "build/bank/final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = [
  "u_arbiter.fill_age[0]$_SDFFE_PP0P_", "u_arbiter.fill_age[1]$_SDFFE_PP0P_",
  "u_arbiter.fill_win[0]$_SDFF_PN0_", "u_arbiter.fill_win[1]$_SDFF_PN0_",
  "u_arbiter.fill_win[2]$_SDFF_PN0_", "u_arbiter.fill_win[3]$_SDFF_PN0_", "u_arbiter.fill_win[4]$_SDFF_PN0_",
  "u_arbiter.fill_win[5]$_SDFF_PN0_", "u_arbiter.fill_win[6]$_SDFF_PN0_", "u_arbiter.fill_win[7]$_SDFF_PN0_",
  "spare_sdfhx1_0", "spare_sdfhx1_1", "spare_sdfhx1_2", "spare_sdfhx1_3",
]
reason = """The ECO's ten registers (fill_age and fill_win) join existing clock leaves of the arbiter with no new \
  clock buffer. The first four are the spare flops beside the arbiter, already on their leaves, renamed after the \
  registers that they become (so spare_sdfhx1_0 to 3 leave the tree by name only). The other six take the leaf of \
  their nearest arbiter flop."""

# cells added or moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
