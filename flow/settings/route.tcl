# The router keeps M1 for cell pins, and M7 is the top signal layer.
set route_layers M2-M7

# repair on global routes
set route_setup_margin 5
set route_hold_margin 8
set route_slew_margin 20

# transition repair on the routed layout, where a layout has that stage
set route_eco_slew_margin 0

# Decap first, then plain fill for the gaps left. A gap takes fill of the
# threshold flavour of its neighbours, so every flavour is listed.
set fill_cells {}
foreach flavour {L R SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}

# extra options of setup repair on global routes
set route_repair_options {}
