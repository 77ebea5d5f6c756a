# B0 limits come from the constraints with this variant
set eco_variant b0

# Hold repair aims 5 ps past the B0 uncertainty, so that B0 signs off with
# about the hold slack that A0 had over its own uncertainty at FF.
set eco_hold_margin 5
set eco_slew_margin 5
set eco_setup_margin 0

# change budget, in percent of the A0 instances
set eco_change_budget 4.0
set eco_move_budget 2.0
