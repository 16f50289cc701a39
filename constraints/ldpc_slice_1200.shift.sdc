# ldpc_slice scan shift constraints, 1.2 GHz grade

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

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
# Every port gets 40% of its clock's shift period outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# Scan chains
# Chain 39 holds the clk_reg flops, every other chain is on clk_core.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[39]}]

# Demapper input
set_input_delay {*}$core -max 4000 [get_ports dm_*]
set_input_delay {*}$core -min 0 [get_ports dm_*]

# Outer-decoder output
set_output_delay {*}$core -max 4000 [get_ports od_*]
set_output_delay {*}$core -min 0 [get_ports od_*]

# Register port
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Asynchronous resets
# rst_core_n is asynchronous and enters only the core reset synchroniser. Bound its wire
# to one functional core period, as in functional mode, and leave hold to the synchroniser.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchroniser takes rst_core_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n is asynchronous and enters only the register reset synchroniser. Bound its
# wire as that of rst_core_n.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_reg_n]
# The synchroniser takes rst_reg_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_reg_n]

# Register and core crossings
# The two clocks stay asynchronous while shifting, and every chain stays in one clock
# domain. Keep the functional bound of one core period on each crossing, measured
# without clock latency.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No phase relates the two clocks, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Status words and acknowledgements cross back under the same bound.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No phase relates the two clocks, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
