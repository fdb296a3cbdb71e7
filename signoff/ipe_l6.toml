# the six-lane derivative: make builds its RTL and bench from release 1.2's
# sources and the derivative's patches under build/l6/src, and its layout
# under build/l6
include = ["signoff/ipe_l6.limits.toml", "signoff/ipe_implementation.toml", "build/l6/layout/power_sources.toml"]
design = "designs/ipe_l6.json"

[files]
synth = "build/l6/synth/ipe.v"
def = "build/l6/layout/ipe_final.def"
gds = "build/l6/layout/ipe_final.gds"
