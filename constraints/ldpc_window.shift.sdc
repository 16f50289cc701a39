# ldpc_window scan shift constraints

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Hold scan_en high because this mode only shifts, so every flop captures its SI input.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high so that every clock gate passes the shift clock.
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The top gives every port 40% of the shift period outside, and so does the partition.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Step input
set_input_delay {*}$core -max 4000 [get_ports in_*]
set_input_delay {*}$core -min 0 [get_ports in_*]

# Configuration and reset
set_input_delay {*}$core -max 4000 [get_ports {cfg_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {cfg_* rst_n}]

# Retire burst
set_output_delay {*}$core -max 4000 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# BIST
set_input_delay {*}$core -max 4000 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set_output_delay {*}$core -max 4000 [get_ports {bist_busy bist_fail*}]
set_output_delay {*}$core -min 0 [get_ports {bist_busy bist_fail*}]
