include = ["signoff/bonito_bpu.limits.toml", "signoff/common.toml", "signoff/$variant.toml"]
name = "bonito_bpu-$variant"
design = "design.json"

[vars]
variant = "a0"

[[mode]]
name = "func"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "$variant" }

[[mode]]
name = "shift"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "$variant" }
