# Setup repair under ideal clocks changes only the cells of failing paths.
# Left to size every cell together, it met 15 flush to prediction endpoints
# 9 ps short by resizing 9,948 cells and adding 7,626 buffers, and put the
# placed design at 54.6% of the core. The repair after the tree, which sees
# the macro clock leads, stays a full one.
set place_repair_options {-few_cells}
