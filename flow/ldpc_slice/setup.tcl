# ldpc_slice setup

source flow/common/read.tcl
source flow/ldpc_slice/settings.tcl
set build $::env(BUILD_DIR)

# Read the partition's views
read_lef $::env(WINDOW_LEF)
read_liberty $::env(WINDOW_LIB)

# Load the previous stage, or the netlist for the first one.
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design ldpc_slice
} else {
    read_db $stage_input
}

read_sdc $::env(SDC)
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
