# ldpc_slice views for chip integration

source flow/common/platform.tcl
source flow/ldpc_window/libraries.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(CORNER)

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_lef $::env(WINDOW_LEF)

# Load this corner alone, the partition's view of the same corner included
# With several corners in one session, every view took the slow corner's clock-to-output.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach file [corner_liberty $tag] { read_liberty $file }
foreach file $macro_liberty { read_liberty $file }
read_liberty $::env(WINDOW_VIEWS)/ldpc_window_$corner.lib

read_db $build/final.odb

# Extract the final layout and time the parasitics as written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ldpc_slice_$corner.spef
read_spef $views/ldpc_slice_$corner.spef

# Read the constraints without their driving cells
# write_timing_model counts a port's driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_clock_latency

# Write the timing view
write_timing_model -library_name ldpc_slice_$corner -cell_name ldpc_slice $views/ldpc_slice_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ldpc_slice.lef
}
