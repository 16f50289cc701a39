include = ["signoff/ldpc_slice.limits.toml", "signoff/ldpc_slice.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ldpc_slice/synth.v"
def = "build/ldpc_slice/final.def"
gds = "build/ldpc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]
lib = { slow = "build/lib/fakeregfile_64x64.lib", typical = "build/lib/fakeregfile_64x64.lib", fast = "build/lib/fakeregfile_64x64.lib" }

[[macro]]
name = "ldpc_window"
lef = "build/ldpc_window/views/ldpc_window.lef"
gds = "build/ldpc_window/final.gds"
lib = { slow = "build/ldpc_window/views/ldpc_window_slow.lib", typical = "build/ldpc_window/views/ldpc_window_typical.lib", fast = "build/ldpc_window/views/ldpc_window_fast.lib" }

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and scan_mode low"

# Functional budgets of the ports that the locked limits leave out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
