# the IR feed points are generated from the floorplan by make
include = ["signoff/ipe.limits.toml", "signoff/ipe_implementation.toml", "signoff/ipe_modes.toml", "build/layout/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/ipe.v"
def = "build/layout/ipe_final.def"
gds = "build/layout/ipe_final.gds"

# hand-off views, built by make views and committed by make views-update
[[rebuilt]]
committed = "views/ipe.lef"
built = "build/views/ipe.lef"

[[rebuilt]]
committed = "views/ipe_SS.lib"
built = "build/views/ipe_SS.lib"

[[rebuilt]]
committed = "views/ipe_FF.lib"
built = "build/views/ipe_FF.lib"

[[rebuilt]]
committed = "views/ipe_func.sdc"
built = "build/views/ipe_func.sdc"

[[rebuilt]]
committed = "views/ipe_shift.sdc"
built = "build/views/ipe_shift.sdc"

[[rebuilt]]
committed = "views/ipe_scan_chains.txt"
built = "build/views/ipe_scan_chains.txt"
