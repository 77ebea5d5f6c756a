kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 cells

# The P1 stepping of the portrait: a metal-only change on the portrait's routed base,
# held to the portrait's figures (the revised foundry guidance of the B0 stepping, the
# specification's clocks and port budgets, and the portrait slot's outline).

[limits]
ir_drop_pct = 3.0                  # per rail

[timing]
max_slew_ns = 0.075                # signal nets, revised foundry guidance
max_delay_ns = 1.0                 # crossings

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# port budgets
[[timing.port]]
name = "fetch_*"                   # fetch requests
modes = ["func"]
input_ns = [0.05, 0.430]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pred_*"                    # predictions
modes = ["func"]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "retire_*"                  # from across the core
modes = ["func"]
input_ns = [0.05, 0.580]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flush_*"                   # from across the core
modes = ["func"]
input_ns = [0.05, 0.580]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"                     # register port
modes = ["func"]
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"                    # scan chains
modes = ["shift"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                         # resets, and ports outside their mode
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 0.8
macro_mw.fakeregfile_32x46 = 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_lookups_per_cycle"  # sustained workload
min = 1.0

[[goal]]
figure = "bench_direction_latency"  # worst request to direction, in cycles
max = 6

[[goal]]
figure = "die_area_um2"             # A0's area: the portrait slot at 53% utilization
max = 20920

[[goal]]
figure = "portrait_aspect"          # height over width of the portrait slot, about 1.6
value = "die_height_um / die_width_um"
min = 1.55
max = 1.65
