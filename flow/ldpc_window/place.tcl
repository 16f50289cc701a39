# ldpc_window placement

set stage_input $::env(BUILD_DIR)/scan.odb
source flow/ldpc_window/setup.tcl
source flow/common/stitch.tcl
source flow/common/checks.tcl

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Place once for wire length alone, to learn where the flops stand
global_placement -density $density -skip_io

# Stitch the chains by those places
stitch_chains 0 $chain_count $synchroniser_stage $build/chains.txt

# Place again with timing, from the first places
global_placement -density $density -timing_driven -skip_initial_place

# Buffer scan_en and the other wide nets, case ports included
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# Stop on unconstrained endpoints, illegal macros or loose supplies
check_constraints
check_macros
check_supplies

# Time the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout}
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
