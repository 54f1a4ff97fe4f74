# Bank partition sign-off

include = "signoff/vcache_bank.limits.toml"
design = "designs/vcache_bank.json"

[files]
synth = "build/vcache_bank/1_synth.v"
def = "build/vcache_bank/6_final.def"
gds = "build/vcache_bank/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vcache_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcache_bank.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vcache_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vcache_bank.sdc"]

# Memories
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan"

# Spine ports, registered at the port on both sides
[[timing.port]]
name = ["req_*", "res_*", "miss_*", "pos_*", "rel_*", "clear_req", "bank_*", "bist_*", "rst_n"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports at 40% of their clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port during shift, at tester timing
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock and static test inputs
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
