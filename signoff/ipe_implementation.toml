# macros, corners, port budgets and crossings of the implementation, shared
# by release 1.1, its functional ECO and the six-lane derivative
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# the kit without M8, M9 and the vias to them
[platform]
lef = [
    "build/tech/asap7_tech_m7.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
role = "slow"
rcx = "build/tech/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/tech/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/tech/rcx_patterns.rules"

# in_ready and out_ready belong to the other link's clock
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.7]

# scan ports in functional mode carry the budgets of their side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# the book builder's and order entry's drivers, one input and 50 um of wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.ack_toggle", "u_fifo.read_gray", "u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and a toggle that changes once for each transferred acknowledgement, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
reason = "FIFO storage, read only at entries that the synchronized write pointer shows written, and stable while read"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "oe_rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2", "u_oe_reset.stage_1", "u_oe_reset.stage_2", "u_core_peer_reset.stage_1", "u_core_peer_reset.stage_2", "u_oe_peer_reset.stage_1", "u_oe_peer_reset.stage_2"]
reason = "each reset enters each clock domain through a reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "oe_rst_n"]
reason = "within its own domain a reset synchronizer's output asserts at once and is the synchronous reset of every register there, so the registers enter reset within one edge of each other and stay there for the minimum reset length; it releases on an edge. In the other domain each reset asserts and releases on edges, through two more flops."

# the two kinds that leave the block, 1 and 2, have zero in the top two
# bits of the kind field
[[allow]]
what = "constant_output"
names = ["out_data[94]", "out_data[95]"]
reason = "quotes (kind 1) and acknowledgements (kind 2) both leave bits 95 and 94 at zero"

