# the six-lane derivative: make builds its RTL and bench from release 1.2's
# sources and the derivative's patches under build/l6/src, and its layout
# under build/l6
include = ["signoff/ipe_l6.limits.toml", "signoff/ipe_implementation.toml", "build/l6/layout/power_sources.toml"]
design = "designs/ipe_l6.json"

# the derivative's constraints, the released ones with its own crossings
[[mode]]
name = "func"
sdc = ["build/l6/src/constraints/ipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/l6/src/constraints/ipe_shift.sdc"]

[files]
synth = "build/l6/synth/ipe.v"
def = "build/l6/layout/ipe_final.def"
gds = "build/l6/layout/ipe_final.gds"

# the lead FIFO beside the word FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.lead_read_gray", "u_fifo.lead_write_gray"]
reason = "Gray-coded pointers of the 2-entry lead FIFO, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_lead[*].word"]
reason = "lead FIFO storage, read only at the entry that the synchronized lead write pointer shows written, and stable while read"

# hand-off views, built by make views-l6 and committed by make views-update-l6
[[rebuilt]]
committed = "views/l6/ipe.lef"
built = "build/l6/views/ipe.lef"

[[rebuilt]]
committed = "views/l6/ipe_SS.lib"
built = "build/l6/views/ipe_SS.lib"

[[rebuilt]]
committed = "views/l6/ipe_FF.lib"
built = "build/l6/views/ipe_FF.lib"

[[rebuilt]]
committed = "views/l6/ipe_func.sdc"
built = "build/l6/views/ipe_func.sdc"

[[rebuilt]]
committed = "views/l6/ipe_shift.sdc"
built = "build/l6/views/ipe_shift.sdc"

[[rebuilt]]
committed = "views/l6/ipe_scan_chains.txt"
built = "build/l6/views/ipe_scan_chains.txt"
