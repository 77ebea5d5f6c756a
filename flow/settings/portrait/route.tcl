set route_hold_margin 3
set route_repair_options {-few_cells}
