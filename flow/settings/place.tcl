set min_routing_layer M2
set max_routing_layer M7
set place_density 0.62
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_L

# extra options of setup repair at placement
set place_repair_options {}

# extra options of global placement, and of sizing and buffering in every stage
set place_options {}
set optimization_options {}
