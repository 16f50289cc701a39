# ldpc_slice sign-off settings of the 1.2 GHz grade

[[mode]]
name = "func"
sdc = ["constraints/ldpc_slice_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_slice_1200.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]
lib = { slow = "build/lib/fakeregfile_64x64.lib", typical = "build/lib/fakeregfile_64x64.lib", fast = "build/lib/fakeregfile_64x64.lib" }

# The grade's partition after its ECO, with that run's power and verdict
[[macro]]
name = "ldpc_window"
lef = "build/ldpc_window_1200/eco_spot_straps/views/ldpc_window.lef"
gds = "build/ldpc_window_1200/eco_spot_straps/final.gds"
lib = { slow = "build/ldpc_window_1200/eco_spot_straps/views/ldpc_window_slow.lib", typical = "build/ldpc_window_1200/eco_spot_straps/views/ldpc_window_typical.lib", fast = "build/ldpc_window_1200/eco_spot_straps/views/ldpc_window_fast.lib" }
report = "build/signoff/ldpc_window_1200.eco_spot_straps/report.json"

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and scan_mode low"

# Functional budgets of the ports that the locked limits leave out; the scan ports'
# budget is the partitions' less the top's wire to their pins
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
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

# Write data above the widest field (TIMEOUT, 12 bits) is ignored by every register
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 11, so writes ignore reg_wdata[31:12]"

# Clock-domain crossings between clk_reg and clk_core
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the raw core reset enters clk_core only through its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1"]
modes = ["func"]
reason = "the raw register reset enters clk_reg only through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset.stage2", "u_registers.core_ready"]
reason = "each domain's reset state is sent to the other as one level through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.bist_toggle", "u_registers.load_done", "u_registers.load_toggle", "u_registers.reload_needed", "u_registers.status_seen", "u_registers.status_toggle"]
reason = "the handshakes of the configuration load, the status copy and the BIST start each cross as one toggle or level through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_registers.hold"]
reason = "the holding register is stable from the load toggle until the core acknowledges, and the live copy takes it only on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.status_hold"]
to = ["u_registers.status_copy"]
reason = "the status word is held from its toggle until the register side acknowledges, and the copy takes it only on the synchronised toggle"
