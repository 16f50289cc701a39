# ldpc_slice early IR drop

set stage_input $::env(BUILD_DIR)/placed.odb
source flow/ldpc_slice/setup.tcl

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the analysis (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load the partitions and register files
# A partition's 46 mW is its trial placement's power at the slow corner with a quarter of the
# nets toggling each cycle (25.3 mW, ideal clocks), its six register files at 3 mW each, and
# 3 mW for the clock tree that the trial placement does not have yet. A speed grade gives its
# own partition power and SRAM power in the environment.
set window_mw [expr {[info exists ::env(WINDOW_MW)] ? $::env(WINDOW_MW) : 46.0}]
set ram_mw [expr {[info exists ::env(RAM_MW)] ? $::env(RAM_MW) : 3.0}]
puts "ir_early: partitions at $window_mw mW, register files at $ram_mw mW"
foreach name {u_window_xi u_window_xq u_window_yi u_window_yq} {
    set_pdnsim_inst_power -inst $name -power [expr {$window_mw * 1e-3}]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_mw * 1e-3}]
    }
}

# Load the shared logic at the same activity
set_power_activity -global -activity 0.25
set_power_activity -input -activity 0.25
report_power

# Solve each rail from its bumps at the slow corner's supply
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/$net.vsrc \
        -error_file $build/ir_$net.errors \
        -voltage_file $build/ir_$net.voltage.csv
}
