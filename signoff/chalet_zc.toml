include = ["signoff/chalet_zc.limits.toml", "signoff/chalet_zc.power.toml"]
design = "design.json"
patience = 4

# Engine views, abstract and layout come from one routed engine run, with that run's own sign-off
# report. Another engine build is named with -D engine=... -D engine_report=...
[vars]
engine = "build/czc_engine"
engine_report = "build/signoff/czc_engine/report.json"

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
lef = "$engine/views/czc_engine.lef"
gds = "$engine/6_final.gds"
lib = { slow = "$engine/views/czc_engine_SS.lib", fast = "$engine/views/czc_engine_FF.lib", typical = "$engine/views/czc_engine_TT.lib" }
report = "$engine_report"

[[mode]]
name = "func"
sdc = ["constraints/chalet_zc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chalet_zc_shift.sdc"]

# The sign-off sources come from the bump map, which is written by flow/chalet_zc/bumps.py at every
# floorplan. The committed copy must equal it.
[[rebuilt]]
committed = "signoff/chalet_zc.power.toml"
built = "build/chalet_zc/power_sources.toml"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains on the placed database"
