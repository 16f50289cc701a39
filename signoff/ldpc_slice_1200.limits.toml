kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "od_*"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Static drop: 3% at 1.25 times the virus power is 2.4% at the virus power,
# shared as 1.8% at the top (bump to partition pin) and 0.6% in the partition.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counts as 3 mW at 1.0625 GHz, so 3.39 mW at 1.2 GHz, at the slow corner that the
# targets name.
[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 3.39 }

[[goal]]
figure = "step_lane_cycles"
value = "bench_step_cycles * bench_lanes"
max = 4096

# One position every 64 cycles of 833 ps is 53.3 ns for each partition.
[[goal]]
figure = "position_step_ns"
value = "bench_step_cycles * period_ns"
max = 53.4

[[goal]]
figure = "bench_latency_cycles"
max = 720

# Frozen outline: the L's bounding box, 344.64 x 385.02 um, set by the partition
# array at 54% utilization with 12 um channels and the 40% notch.
[[goal]]
figure = "die_area_um2"
max = 132700
