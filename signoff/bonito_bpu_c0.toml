# The C0 stepping: the counter freeze, made as a functional ECO on B0's routed
# layout, from the patched RTL and bench under build/c0-src (make c0-src).
include = ["signoff/bonito_bpu_c0.limits.toml", "signoff/common.toml"]
name = "bonito_bpu_c0"
design = "design_c0.json"

# C0 is timed with B0's constraints, whose limits it shares.
[[mode]]
name = "func"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "b0" }

[[mode]]
name = "shift"
sdc = ["constraints/bonito_bpu.sdc"]
vars = { BPU_VARIANT = "b0" }

[files]
synth = "build/c0-synth/bonito_bpu.v"
def = "build/c0/final.def"
gds = "build/c0/final.gds"

# Only the freeze logic may change: no cell of B0 moves, and the clock tree
# takes one new sink.
[frozen]
start = "build/b0/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  # read data of acknowledge_data[0] and [1], which take the revision and FREEZE
  "_44328_", "_44330_", "_44331_", "_44409_", "_44410_", "_44411_", "_44415_", "_44417_", "_44418_",
  # inputs of event_override_q and event_flush_q, which take the freeze term
  "_41840_", "_69975_", "rebuffer10566", "rebuffer10731", "rebuffer3474", "rebuffer3475",
  # the FREEZE register, one new sink of the clk tree
  "u_registers.freeze$_SDFF_PP0_",
]
reason = "C0 stepping: B0's placement, clock tree and pins are kept; the patch removes the listed cells of the changed cones, replaced by new cells in free sites, and the FREEZE register joins the leaf that clocks CTRL"

# change budget of the ECO, against B0's cells
[[goal]]
figure = "c0_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 0.5

[[goal]]
figure = "c0_moved_cells"
value = "cells_moved"
max = 0
