# limits of the later revision, counted on the routed layout
set revision_b_hold_uncertainty 10
set revision_b_max_slew 75
