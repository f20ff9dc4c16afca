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
# top takes 70% of it, but 55% on the four inputs that open clock gates; the functional inputs
# hold 20 ps, the minimum clock-to-output of a top register, and the reset and scan ports 0 ps
[[timing.port]]
name = "*"
input_pct = [2.0, 55.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "beat_data*"
input_pct = [2.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "disp_index*"
input_pct = [2.0, 70.0]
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
