include = "signoff/ldpc_window.limits.toml"
design = "designs/ldpc_window.json"
patience = 4

name = "ldpc_window.eco_root_spread-$round"

# The ECO has two rounds: root_spread moves the gated trees' roots, and root_hold repairs
# hold on the parasitics of the first round's sign-off run (-D round=root_spread).
[vars]
round = "root_hold"

[files]
synth = "build/ldpc_window/synth.v"
def = "build/ldpc_window/eco_$round/final.def"
gds = "build/ldpc_window/eco_$round/final.gds"

# Roots of the gated clock trees moved apart on the strap ECO's layout, each near its clock
# gate, with the trunk buffers left in place, the moved roots' nets routed again, and hold
# repaired by buffers at the failing ends on sign-off's parasitics of the spread layout.
# Every layer above M6 is held.
[frozen]
start = "build/ldpc_window/final.def"
keep = ["logic", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "the gated trees' roots move and hold buffers are added at failing ends; the logic, pins and outline stay"

# Targets of this ECO: the worst drop stays at or below the release's 0.422%, setup stays at
# or above the strap ECO's 51.1 ps, hold closes at every corner, the virus power stays at or
# below 41.9 mW, and the ECOs add at most 100 cells, all of them hold buffers.
[[goal]]
figure = "ir_drop_pct"
max = 0.422

[[goal]]
figure = "setup_slack_ns"
min = 0.0511

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 41.9

[[goal]]
figure = "cells_added"
max = 100

[[mode]]
name = "func"
sdc = ["constraints/ldpc_window.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_window.shift.sdc"]

# Partition port budgets, derived from the top's in constraints/ldpc_window.func.sdc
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
