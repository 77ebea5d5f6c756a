# The slot is 1:1.6 in A0's area. The largest die on the grid under
# 20,920 um2 with height over width in 1.55 to 1.65 is 113.616 x 183.6 um
# (1.616), 53.2% for A0's 7,860 um2 of cells and 2,562 um2 of macros.
set core_size {109.296 179.28}

# The pattern pairs stand in the north corners, each facing its own
# direction channel, so that the middle of the north edge is left to the
# clock entry. The history pair stands on the west edge under u_pht0, beside
# the request register, a macro height and two halos below the core top.
# The loop macros face the loop logic from the middle of the east edge,
# around the scan pins, and the queue macros stay at the south edge.
set macro_places {
  u_pht0        nw   0.0    0.0   MY    east
  u_pht1        nw  28.36   0.0   R0    west
  u_pht2        ne  28.36   0.0   MY    east
  u_pht3        ne   0.0    0.0   R0    west
  u_lht0        nw   0.0   37.6   MY    east
  u_lht1        nw   0.0   71.2   R180  east
  u_loop0       e    0.0  -40.32  R0    west
  u_loop1       e    0.0  -23.52  MX    west
  u_loop2       e    0.0    6.72  R0    west
  u_loop3       e    0.0   23.52  MX    west
  u_queue_index s  -18.36   0.0   MY    east
  u_queue_loop  s   10.0    0.0   R0    west
}

# the history pair's clearance under the core top, which the check holds
set macro_top_clearance {u_lht0 37.6 u_lht1 37.6}

# Along the short north edge the groups keep A0's order. The scan pins
# enter between the two loop pairs.
set pin_groups {
  north {fetch_valid fetch_addr* fetch_mask*} 0.04 0.42
  north {rst_n}                               0.44 0.46
  north {fetch_ready pred_*}                  0.56 0.90
  south {retire_* flush_*}                    0.30 0.70
  west  {reg_*}                               0.04 0.36
  east  {scan_*}                              0.47 0.53
}
