set target_utilization 0.53
set aspect_ratio 1.6
set core_margin 2.16
set x_grid 0.432
set y_grid 2.16
set y_grid_macro 0.048
set pin_channel 10.0
set macro_halo 2.0
set min_row_length 14.0

# Cell area in um2 that the outline is sized for, counted with every flop as
# its scan twin. Port buffers, the tree, repair and hold cells add about a
# fifth to the synthesized 6,447 um2, so the figure is the routed layout's
# 7,773 um2 of cells and 85 um2 of taps, rounded up. Left empty, it is taken
# from the netlist.
set cell_area 7860

# Each macro is placed from a core corner or edge centre: anchor, x and y
# offsets of the macro's outline from that point (um, pointing into the core),
# orientation, and the side its pin edge faces after the orientation.
set macro_places {
  u_lht0        nw   0.0    0.0   MY    east
  u_lht1        nw   0.0   33.6   R180  east
  u_pht0        n  -48.72   0.0   MY    east
  u_pht1        n  -20.36   0.0   R0    west
  u_pht2        n   12.0    0.0   MY    east
  u_pht3        n   40.36   0.0   R0    west
  u_queue_index s  -18.36   0.0   MY    east
  u_queue_loop  s   10.0    0.0   R0    west
  u_loop0       e   0.0   -40.32  R0    west
  u_loop1       e   0.0   -23.52  MX    west
  u_loop2       e   0.0    6.72   R0    west
  u_loop3       e   0.0   23.52   MX    west
}

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set clock_pin_window 1.0
set pin_groups {
  north {fetch_valid fetch_addr* fetch_mask*} 0.06 0.40
  north {rst_n}                               0.44 0.46
  north {fetch_ready pred_*}                  0.58 0.85
  south {retire_* flush_*}                    0.30 0.70
  west  {reg_*}                               0.04 0.32
  east  {scan_*}                              0.42 0.56
}

# rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan flops
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
