# The constraints already carry the 10 ps hold uncertainty and 75 ps
# transition of the B0 guidance, so the margins only cover the steps that
# follow.
set cts_hold_margin 5

# Placement timed the macro leads, so setup repair after the tree is left
# with a few near misses and changes only their cells.
set cts_repair_options $repair_few_cells

# On 95% of the nets that placement buffered, the routed slew stayed under
# 1.09 times the placement estimate, so transition is repaired to 90% of
# the limit here and finished on global routes and on the routed layout.
set cts_slew_margin 10

# The trunk runs from the pin at mid north edge to the centre of the die,
# where the builder put a BUFx12f that drives the branches and, once hung,
# the taps of eight macros. Its net then read up to 52 ps of slew, over the
# 48 ps that a tap allows.
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_buffer_levels 2

# Twelve taps share the slew of the trunk's two first nets here. A tap buffer
# with half the input load of the default leaves room for all of them.
set macro_tap_buffer BUFx12_ASAP7_75t_L
