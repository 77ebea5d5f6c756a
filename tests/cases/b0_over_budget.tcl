# hold margin well past the B0 need, against a budget of 0.1% of instances
set eco_hold_margin 6
set eco_change_budget 0.1
