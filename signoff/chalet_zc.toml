include = "signoff/chalet_zc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chalet_zc/1_synth.v"
odb = "build/chalet_zc/6_final.odb"
gds = "build/chalet_zc/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "czc_engine"
lef = "build/czc_engine/views/czc_engine.lef"
gds = "build/czc_engine/6_final.gds"
lib = { slow = "build/czc_engine/views/czc_engine_SS.lib", fast = "build/czc_engine/views/czc_engine_FF.lib", typical = "build/czc_engine/views/czc_engine_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/chalet_zc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chalet_zc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains on the placed database"
