# Geyser-VFU top level

include = "signoff/geyser_vfu.limits.toml"
design = "designs/geyser_vfu.json"
patience = 4

[files]
synth = "build/geyser_vfu/1_synth.v"
odb = "build/geyser_vfu/6_final.odb"
gds = "build/geyser_vfu/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/geyser_vfu/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/geyser_vfu/scan_shift.sdc"]

# Clock and reset ports, which have no budget of their own
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Scan ports in functional mode, at the share of the period that they have in scan shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["l1req_addr[0]", "l1req_addr[1]", "l1req_addr[2]", "l1req_addr[3]", "l1req_addr[4]", "l1req_addr[5]"]
reason = "requests are for whole 64-byte lines, so the byte offset bits of l1req_addr are 0 (Interface, L1 request port)"

[[allow]]
what = "unread_input"
names = ["op_instr[63]"]
reason = "bit 63 of the instruction word is reserved and must be 0 (Interface, operand instruction fields)"

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "vfu_slice"
lef = "build/vfu_slice/abstract/vfu_slice.lef"
gds = "build/vfu_slice/6_final.gds"
lib = { slow = "build/vfu_slice/abstract/vfu_slice_slow.lib", typical = "build/vfu_slice/abstract/vfu_slice_typ.lib", fast = "build/vfu_slice/abstract/vfu_slice_fast.lib" }

# Resets, in every mode: each synchroniser takes its reset on the D pin of a plain scan flop, with
# no reset bypass, so scan shift keeps the same scheme
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset from outside, synchronised to clk on assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset from outside, synchronised to ring_clk, and to clk so that the core ignores a request while the ring side is in reset"

# Ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.request*"]
reason = "four-phase request, seen by the core through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.acknowledge*"]
reason = "four-phase acknowledge, seen by the ring side through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.access_*"]
reason = "kind, register and data are held from the request until the acknowledge is seen, and the core uses them only behind its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.read_hold*"]
reason = "the read data is held from the acknowledge until the request falls, and the ring side captures it only behind its synchronised acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the placement flow"

[power]
mode = "func"
