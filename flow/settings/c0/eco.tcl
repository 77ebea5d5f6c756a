# C0 is timed with B0's constraints
set c0_variant b0

# Repair of the patch only. B0's own paths read at least 5.0 ps of hold slack
# and no transition over the limit in this view, so margins below those leave
# them alone.
set c0_hold_margin 4
set c0_slew_margin 0

# change budget, in percent of B0's instances
set c0_change_budget 0.5
