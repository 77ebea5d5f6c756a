set route_hold_margin 3
set route_repair_options $repair_few_cells

# Global routes foretell the routed slew closely, and the few pins that still
# miss 75 ps after detailed routing are repaired on the routed layout.
set route_slew_margin 5
