# ldpc_slice scan flop swap

set stage_input $::env(BUILD_DIR)/grid.odb
source flow/ldpc_slice/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set enable [scan_port_net $block scan_en]
set test_mode [scan_port_net $block scan_mode]

# Swap the top's own flops and hold the clock gates
# The partitions and register files are blocks and keep their own scan.
swap_scan_flops $block $enable
hold_gates_on_test_mode $block $test_mode

# Check that each partition takes both test controls
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_window"} continue
    foreach {pin net} [list scan_en $enable scan_mode $test_mode] {
        if {[[$inst findITerm $pin] getNet] ne $net} {
            error "scan: [$inst getName]/$pin is not on the port $pin"
        }
    }
}

global_connect
write_db $build/scan.odb
