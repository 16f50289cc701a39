# ldpc_window setup

source flow/common/read.tcl
source flow/ldpc_window/settings.tcl
set build $::env(BUILD_DIR)

# Load the previous stage, or the netlist for the first one.
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design ldpc_window
} else {
    read_db $stage_input
}

read_sdc $::env(SDC)
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
