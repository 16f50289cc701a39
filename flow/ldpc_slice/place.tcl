# ldpc_slice placement

set stage_input $::env(BUILD_DIR)/scan.odb
source flow/ldpc_slice/setup.tcl
source flow/common/stitch.tcl

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Place once for wire length alone, to learn where the flops stand
global_placement -density $density -skip_io

# Stitch the top's own chains by those places, one clock domain at a time
# Chains 0 to 31 run through the partitions. The port numbers are those of the shift constraints.
set scan_plan {clk_core 32 7 clk_reg 39 1}
stitch_domains $scan_plan "*.stage1*" $build/chains.txt

# Place again with timing, from the first places
global_placement -timing_driven -density $density -skip_initial_place

# Repair and legalise
# scan_en is under case analysis in this mode, so -case_ports is needed for it to get a buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# Time the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout}
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
