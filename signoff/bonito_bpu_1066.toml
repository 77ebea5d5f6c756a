# The 1,066.67 MHz speed grade: the released RTL laid out anew in A0's outline
# and pins, at the grade's locked limits.
include = ["signoff/bonito_bpu_1066.limits.toml", "signoff/common.toml"]
name = "bonito_bpu_1066"
design = "design_1066.json"

# The grade's own layout by default. The first reading of the grade times A0's
# layout under the grade's constraints: -D layout=build/flow -D synth=build/synth
[vars]
layout = "build/g1066"
synth = "build/g1066-synth"

[[mode]]
name = "func"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "1066" }

[[mode]]
name = "shift"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "1066" }

[files]
synth = "$synth/bonito_bpu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The grade drops into A0's place in the core: ports, pin shapes, pin order
# and outline are those of A0's routed layout. Macros, placement, clock tree
# and cells may change.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "speed grade 1066 takes A0's place in the core, so its outline and pins are A0's"
