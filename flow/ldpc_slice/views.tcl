# ldpc_slice views for chip integration

# The partitions are timed by their own view of the same corner.
set design ldpc_slice
set block_lefs [list $::env(WINDOW_LEF)]
set block_liberty [list $::env(WINDOW_VIEWS)/ldpc_window_$::env(CORNER).lib]
source flow/common/views.tcl
