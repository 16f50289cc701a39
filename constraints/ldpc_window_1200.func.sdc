# ldpc_window functional constraints, 1.2 GHz grade

# Core clock
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Test controls
# Hold scan_en low because functional mode never shifts, so every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low so that each clock gate follows its own enable and cfg_cg_force.
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every input comes from a register of the top (distributor, live configuration copy,
# BIST controller, reset synchroniser) and every output goes to a register or an
# output SRAM of the top, one channel away. Each such boundary path gives the top's
# side what the top's own budgets give the outside world: 380 ps before an input, as
# on dm_*, and 420 ps after an output, as on od_*. The top's 380 ps then hold its
# clock-to-output (about 80 ps at SS), the 100 ps of skew allowed across the
# hierarchy and some 200 um of buffered wire, and the partition keeps
# 833 - 25 - 380 = 428 ps from a pin to its first register and
# 833 - 25 - 420 = 388 ps from its last register to a pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Step input
set_input_delay {*}$core -max 380 [get_ports in_*]
set_input_delay {*}$core -min 0 [get_ports in_*]

# Configuration and reset
set_input_delay {*}$core -max 380 [get_ports {cfg_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {cfg_* rst_n}]

# Retire burst
set_output_delay {*}$core -max 420 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# BIST
set_input_delay {*}$core -max 380 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set_output_delay {*}$core -max 420 [get_ports {bist_busy bist_fail*}]
set_output_delay {*}$core -min 0 [get_ports {bist_busy bist_fail*}]

# Scan chains
set_input_delay {*}$core -max 380 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 420 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
