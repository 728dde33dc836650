# The bank of the functional ECO, on the copies of rtl/ and tb/ that make eco-rtl eco-tb patch under build/eco. Only
# the function group is run on it (make eco-function). The design's twelve runs are the base bench's; the ECO's own
# two count for coverage and mutants here and are judged as bench runs by signoff/dce_bank_eco_runs.toml.
include = "signoff/dce_bank.limits.toml"
design = "eco/dce_bank.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[extra_bench]]
top = "dce_bank_tb"
files = ["build/eco/tb/bank/dce_bank_ref_pkg.sv", "build/eco/tb/bank/dce_bank_bench_pkg.sv",
  "build/eco/tb/bank/dce_bank_tests_pkg.sv", "build/eco/tb/bank/dce_bank_if.sv", "build/eco/tb/bank/dce_bank_tb.sv"]
plusargs = ["+test=fill_win", "+test=out_of_step"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so scan_out is tied low in the RTL"
