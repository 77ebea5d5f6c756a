# budget of 0.05% of instances, below the patch's own 55 cells
set c0_change_budget 0.05
