# corners, setup first
set timing_corners {SS FF}
set setup_corner SS

# tree cells, all LVT
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_tap_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_fanout 8

# tree targets in ps, against 60 ps of clock slew and 350 ps of insertion
set clock_max_skew 35
set clock_max_slew 45
set clock_max_insertion 350
set clock_estimate_layer M5

# trunk
set trunk_layers M6-M7
set trunk_rule clock_double

# reg_clk flops sit this much later than the clk flops at FF, in ps
set register_clock_lag 12

# Macro clock pins lead the flops that drive their inputs. The SS figure is
# the aim and the FF figure the floor. A tap is kept only with the reserve
# above the floor, because repair and routing move the lead by a few ps.
set macro_lead_aim 65
set macro_lead_floor 35
set macro_lead_reserve 5

# Placement estimates read the slew of long trunk nets about 10 ps low, so a
# tap is refused where the estimate exceeds this.
set macro_tap_slew 48

# first guess of a tap's delay to the macro: both buffers, and ps per um
set macro_buffer_delay 65
set macro_wire_delay 0.25

# Repair margins leave room for the tighter hold uncertainty (10 ps) and
# transition limit (75 ps) of the later revision.
set cts_setup_margin 10
set cts_hold_margin 10
set cts_slew_margin 25

# extra options of setup repair after the tree
set cts_repair_options {}
