include = "signoff/hadar_dce.limits.toml"
design = "design.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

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
lef = "build/views/dce_bank.lef"
gds = "build/bank/final.gds"
lib = { slow = "build/views/dce_bank_slow.lib", typical = "build/views/dce_bank_typical.lib", fast = "build/views/dce_bank_fast.lib" }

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
