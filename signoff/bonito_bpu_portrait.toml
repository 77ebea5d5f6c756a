# The portrait derivative: C0's function, from the patched RTL and bench under
# build/c0-src (make c0-src), laid out anew in a 1:1.6 portrait outline.
include = ["signoff/bonito_bpu_portrait.limits.toml", "signoff/common.toml"]
name = "bonito_bpu_portrait"
design = "design_c0.json"

# The portrait variant of the constraints has B0's limits, and differs from them only in the layout mode.
[[mode]]
name = "func"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "portrait" }

[[mode]]
name = "shift"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "portrait" }

[files]
synth = "build/c0-synth/bonito_bpu.v"
def = "build/portrait/final.def"
gds = "build/portrait/final.gds"
