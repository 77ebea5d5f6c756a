set min_routing_layer M2
set max_routing_layer M7
set place_density 0.62
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_L

# wire estimates of every stage from the extraction rules, not the platform's wire values
set estimates_from_extraction_rules 0

# Placement may repair to a transition target of its own, which the tree
# stage then repairs to the limit. Empty keeps the limit of the constraints.
set place_max_transition {}

# setup uncertainty of macro clock pins at placement, as pattern and ps pairs
set place_macro_setup_uncertainty {}

# extra options of setup repair at placement
set place_repair_options {}

# extra options of global placement, and of sizing and buffering in every stage
set place_options {}
set optimization_options {}

# Spare cells in tiles of the core, as tiles across and along it and the
# cells of each cluster row by row. Empty places none.
set spare_tiles {}
set spare_rows {}
