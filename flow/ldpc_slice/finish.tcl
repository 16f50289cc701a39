# ldpc_slice finish

set stage_input $::env(BUILD_DIR)/routed.odb
source flow/ldpc_slice/corners.tcl

set block [ord::get_db_block]

# Fill the rows
# The shared logic leaves most of the west arm empty, so the wide decap cells go first to keep
# the count of instances down. The router's check below sees whether any comes too close to a
# wire. Each threshold flavour gets its own, so that every implant finds its fill.
set fillers {}
foreach vt $::env(VT) {
    set tag [string map {VT ""} $vt]
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$tag
    }
}
filler_placement $fillers
global_connect
check_placement

# Check the routes once more with the fillers in place
detailed_route -check_only
check_wiring

# Count the cells
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getType] {
        BLOCK { set kind macro }
        CORE_SPACER { set kind filler }
        CORE_WELLTAP { set kind tap }
        default { set kind cell }
    }
    dict incr counts $kind
}
dict for {kind count} $counts {
    puts "finish: $count ${kind}s"
}

# Save the layout before the extraction for the reports, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Time the final layout
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints 1
report_corner_slack "finish"
foreach corner {slow fast} {
    report_clock_skew -include_internal_latency -scenes $corner
    report_clock_latency -include_internal_latency -scenes $corner
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
