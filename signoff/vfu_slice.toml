# Geyser-VFU lane-quad slice

include = "signoff/vfu_slice.limits.toml"
design = "designs/vfu_slice.json"

[files]
synth = "build/vfu_slice/1_synth.v"
odb = "build/vfu_slice/6_final.odb"
gds = "build/vfu_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vfu_slice/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/vfu_slice/scan_shift.sdc"]

# Partition budgets: every path across the slice edge is one register-to-register cycle, and the
# top takes 70% of it
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the placement flow"

[power]
mode = "func"
