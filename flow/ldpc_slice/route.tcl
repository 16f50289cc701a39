# ldpc_slice routing

set stage_input $::env(BUILD_DIR)/clock.odb
source flow/ldpc_slice/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pull the notch's obstructions back from the outer-decoder pins
# The pins end on the notch's edge, where the obstruction begins, so each pin would touch it
# (a short and an end-of-line fault to the router). A gap of 0.1 um on the signal layers clears both.
set gap [expr {round(0.1 * $dbu)}]
set pulled 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 7} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    set touched 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[$shape getTechLayer] ne $layer} continue
                if {[$shape xMax] == $lx && [$shape yMin] >= $ly && [$shape yMax] <= $uy} { set touched 1 }
                if {[$shape yMax] == $ly && [$shape xMin] >= $lx && [$shape xMax] <= $ux} { set touched 1 }
            }
        }
    }
    if {!$touched} continue
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [expr {$lx + $gap}] [expr {$ly + $gap}] $ux $uy
    incr pulled
}
puts "route: $pulled notch obstructions pulled back from the port pins"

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
