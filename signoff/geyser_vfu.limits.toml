# Geyser-VFU top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core and ring clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Operand port, west edge
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Writeback port, west edge
[[timing.port]]
name = "wb_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# L1 request, east edge
[[timing.port]]
name = "l1req_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# L1 return, east edge
[[timing.port]]
name = "l1rsp_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Configuration ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Return-side cycles of a coalesced vec4 FP32 fetch, scaled by the merge width: 8 cycles at 4, 16 at 2
[[goal]]
figure = "vec4_fetch_cost"
value = "bench_vec4_cycles * bench_merge_width"
max = 33.0

# Last beat at the east pins to first writeback at the west pins
[[goal]]
figure = "bench_return_latency"
max = 11
