# Options and commands of laypnr that OpenROAD does not have. The flow's
# settings and scripts reach them only by the names below, so that another
# router needs its own version of this file and no other change.

# setup repair that changes the cells of failing paths alone
set repair_few_cells {-few_cells}

# wire estimates taken from the extraction rules instead of set_wire_rc
proc estimate_from_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# extraction handed to the timer alone, without the list of couplings
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# nets that the routers and repairs keep to a range of layers
proc keep_nets_on_layers {range nets} {
  set_net_routing -layers $range $nets
}
