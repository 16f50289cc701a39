kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Static drop: 3% at 1.25 times the virus power is 2.4% at the virus power,
# shared as 1.8% at the top (bump to partition pin) and 0.6% in the partition.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM counts as 3 mW at 1.0625 GHz, so 3.39 mW at 1.2 GHz, at the slow corner that the
# targets name.
[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 3.39, fakeregfile_64x64 = 3.39 }

# Frozen outline: 164.16 x 102.60 um, the 1.6:1 rectangle at 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 16850
