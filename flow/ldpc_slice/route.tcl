# ldpc_slice routing

set stage_input $::env(BUILD_DIR)/clock.odb
source flow/ldpc_slice/corners.tcl

# Route globally
# Signals stay on M2 to M7, and the partitions' obstructions leave them M7 alone above the
# partitions. M8 and M9 carry the supply mesh only. The run stops here on any overflow.
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints 1
report_corner_slack "route global"

# Repair on the global routes
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
read_constraints 1
report_corner_slack "route repaired"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -verbose 1
finish_route
detailed_route -check_only

# Check the wiring
# The router's table of wire by layer shows that nothing lies on M8 or M9.
check_wiring

# Time the extracted wires, and repair what they break
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints 1
report_corner_slack "route extracted"
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 5
finish_route
detailed_route -check_only

# Save the routes before the extraction for the reports, which drops the router's patches
write_db $build/routed.odb
write_def $build/routed.def

# Report the routed design
extract_parasitics -for_timing
read_constraints 1
report_corner_slack "route final"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
