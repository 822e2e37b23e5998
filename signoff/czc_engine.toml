include = "signoff/czc_engine.limits.toml"
design = "designs/czc_engine.json"

[files]
synth = "build/czc_engine/1_synth.v"
odb = "build/czc_engine/6_final.odb"
gds = "build/czc_engine/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/czc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/czc_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains on the placed database"

# Engine port budgets, derived in the specification (Engine port budgets)
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.06, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.04, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
input_ns = [0.04, 0.18]
output_ns = [0.0, 0.22]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
