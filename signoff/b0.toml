# The B0 limits (10 ps hold uncertainty, 75 ps signal transition) are set by
# the constraints of the b0 variant, which sign-off reads. The locked limits
# already set these bars, and an included file can neither set them again nor
# override them.

[files]
synth = "build/synth/bonito_bpu.v"
def = "build/b0/final.def"
gds = "build/b0/final.gds"

# B0 is an ECO on the routed A0 layout, and its netlist must still match the
# unchanged RTL. Hold and transition repair may add buffers and resize cells,
# and nothing else of the A0 layout may change.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "B0 stepping: clock tree, macros and placement of A0 are kept, and hold and transition are repaired in place"

# change budget of the ECO, against the cells of the A0 layout
[[goal]]
figure = "b0_changed_pct"
value = "100.0 * (cells_added + cells_resized) / (placed_cells - cells_added)"
max = 4.0

[[goal]]
figure = "b0_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added)"
max = 2.0
