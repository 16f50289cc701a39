include = "signoff/ldpc_window.limits.toml"
design = "designs/ldpc_window.json"
patience = 4

[files]
synth = "build/ldpc_window/synth.v"
def = "build/ldpc_window/eco_straps/final.def"
gds = "build/ldpc_window/eco_straps/final.gds"

# Metal-only change: M5 straps and via stacks above the macro halos and beside the gated
# clock trees' root buffers, and the signal nets that crossed them routed again. Every layer
# above M6 is held.
[frozen]
start = "build/ldpc_window/final.def"
keep = ["netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "supply straps and vias on M2 to M6 only, and the signal nets that crossed them routed again on M1 to M6"

# Target of this ECO: the worst drop of the frozen layout, 0.485% on VSS and 0.440% on VDD at
# the root buffers, comes below 0.44%. The project's own estimate put both rails' spots there
# below the next one, 0.42% on VDD at (101, 15) um, which the ECO leaves as it is.
[[goal]]
figure = "ir_drop_pct"
max = 0.44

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
