# ldpc_window scan flop swap

set stage_input $::env(BUILD_DIR)/grid.odb
source flow/ldpc_window/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set enable [scan_port_net $block scan_en]
set test_mode [scan_port_net $block scan_mode]

# Swap the flops and hold the clock gates
swap_scan_flops $block $enable
hold_gates_on_test_mode $block $test_mode

global_connect
write_db $build/scan.odb
