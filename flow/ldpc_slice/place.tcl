# ldpc_slice placement

set stage_input $::env(BUILD_DIR)/grid.odb
source flow/ldpc_slice/setup.tcl

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Place with timing
global_placement -timing_driven -density $density

# Repair and legalise
estimate_parasitics -placement
repair_design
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
