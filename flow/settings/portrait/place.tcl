# Setup repair under ideal clocks changes only the cells of failing paths.
# Left to size every cell together, it met 15 flush to prediction endpoints
# 9 ps short by resizing 9,948 cells and adding 7,626 buffers, and put the
# placed design at 54.6% of the core.
set place_repair_options $repair_few_cells

# Routed slews came out at 0.99 times the estimate from the extraction rules
# (median over the nets that placement buffered), against 0.98 times the
# estimate from the platform's wire values.
set estimates_from_extraction_rules 1

# Global placement repairing to 75 ps added 1,341 um2 of buffers on a
# placement that was still spreading. At A0's 100 ps it adds about 750, and
# the tree stage takes the rest down to 75 ps on settled places for under 100.
set place_max_transition 100

# 32 ps of clock uncertainty and the lead that the tree gives each macro at
# SS, about 150 ps for the pattern tables and 100 ps for the others
set place_macro_setup_uncertainty {u_pht* 182 u_* 132}
