# the ECO bench's own runs on the patched bank, judged as bench runs (make eco-function)
include = "signoff/dce_bank.limits.toml"
design = "eco/dce_bank_runs.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
