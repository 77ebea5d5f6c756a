set route_hold_margin 3
