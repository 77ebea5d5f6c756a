kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 cells

# The 1,066.67 MHz speed grade (LPDDR5X-8533 command clock): the same RTL, pins and
# outline as A0, a new layout at the revised foundry guidance of the B0 stepping. The
# neighbours' logic scales with the period (x 937.5 / 1066.67); the 150 ps of flight
# across the core in the retire and flush budgets, and the core's reset, do not.

[limits]
ir_drop_pct = 3.0                  # per rail

[timing]
max_slew_ns = 0.075                # signal nets, revised foundry guidance
max_delay_ns = 0.9                 # crossings, under one clk period

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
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
input_ns = [0.05, 0.378]
output_ns = [0.0, 0.422]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pred_*"                    # predictions
modes = ["func"]
output_ns = [0.0, 0.422]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "retire_*"                  # from across the core: 378 + 150 ps of flight
modes = ["func"]
input_ns = [0.05, 0.528]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flush_*"                   # from across the core: 378 + 150 ps of flight
modes = ["func"]
input_ns = [0.05, 0.528]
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

[power]                            # the 937.5 MHz figures x 1066.67 / 937.5
macro_mw.fakeregfile_128x64 = 1.37
macro_mw.fakeregfile_64x64 = 0.91
macro_mw.fakeregfile_32x46 = 0.91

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
figure = "die_area_um2"             # A0's outline, so that the grade drops into the same place
max = 20920
