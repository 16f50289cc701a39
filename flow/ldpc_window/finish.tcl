# ldpc_window final layout

set stage_input $::env(BUILD_DIR)/routed.odb
source flow/ldpc_window/corners.tcl

set block [ord::get_db_block]

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# Count the cells
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match FILLER* $name]} {
        dict incr counts fillers
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[string match *_ASAP7_75t_L $name]} { dict incr counts lvt }
    }
}
puts "finish: [dict get $counts cells] cells ([dict get $counts lvt] LVT), [dict get $counts macros] macros, [dict get $counts taps] taps, [dict get $counts fillers] fillers"

# Time the extracted layout at both corners
# This extraction reads hold at the input ports some 5 to 30 ps worse than sign-off's own,
# which alone decides.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_constraints 1
report_design_area
report_corner_slack "finish"
foreach corner {slow fast} {
    report_clock_latency -scenes $corner
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
