include = "signoff/ldpc_window_1200.limits.toml"
design = "designs/ldpc_window_1200.json"
patience = 4

[files]
synth = "build/ldpc_window_1200/synth.v"
def = "build/ldpc_window_1200/eco_spot_straps/final.def"
gds = "build/ldpc_window_1200/eco_spot_straps/final.gds"

# M5 straps at the spots of the frozen grade layout's drop map, with via stacks to the rails
# and M6 straps they cross, and buffers or larger drivers where sign-off's extraction found
# slew over the limit. The nets that the new metal touched and the repaired nets are routed
# again. Every layer above M6 is held.
[frozen]
start = "build/ldpc_window_1200/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "supply straps at the drop spots and slew repair on sign-off's parasitics; the logic, the clock tree, the pins and the outline stay"

# Targets of this ECO: the worst drop comes to at most 0.55%, setup keeps at least 20 ps of
# the frozen layout's 30.7 ps, hold closes at every corner, and the slew repair adds at most
# 100 cells.
[[goal]]
figure = "ir_drop_pct"
max = 0.55

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cells_added"
max = 100

[[mode]]
name = "func"
sdc = ["constraints/ldpc_window_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_window.shift.sdc"]

# Partition port budgets, derived from the top's in constraints/ldpc_window_1200.func.sdc
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]
lib = { slow = "build/lib/fakeregfile_64x64.lib", typical = "build/lib/fakeregfile_64x64.lib", fast = "build/lib/fakeregfile_64x64.lib" }

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and scan_mode low"
