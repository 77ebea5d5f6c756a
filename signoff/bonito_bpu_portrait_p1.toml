# The P1 stepping of the portrait: the early loop override, made in metal alone
# on P0's routed layout, from the patched RTL and bench under build/p1-src
# (make p1-src).
include = ["signoff/bonito_bpu_portrait_p1.limits.toml", "signoff/common.toml"]
name = "bonito_bpu_portrait_p1"
design = "design_p1.json"

# P1 keeps the portrait's constraints.
[[mode]]
name = "func"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "portrait" }

[[mode]]
name = "shift"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "portrait" }

[files]
synth = "build/p1-synth/bonito_bpu.v"
def = "build/p1/final.def"
gds = "build/p1/final.gds"

# A metal-only change: every cell of P0 stays where it is, fill included, the
# tree keeps its cells and sinks, and M6, M7 and the vias to them keep every
# shape, since the clock trunk and the supply straps lie there.
[frozen]
start = "build/portrait/final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "V5", "V6"]
