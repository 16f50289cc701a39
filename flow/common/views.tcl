# Views of a level, one corner a session

source flow/common/platform.tcl
source flow/ldpc_window/libraries.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(CORNER)

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
foreach file $block_lefs { read_lef $file }

# Load this corner alone
# With several corners in one session, every view took the slow corner's clock-to-output,
# which hides hold misses at the level above.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach file [corner_liberty $tag] { read_liberty $file }
foreach file $macro_liberty { read_liberty $file }
foreach file $block_liberty { read_liberty $file }

read_db $build/final.odb

# Extract the final layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef

# Time the parasitics as written
# Timed straight after extraction, the partition's clock tree came out about 80 ps faster at
# the slow corner than with the same parasitics read from the file, which sign-off and flat
# timing read.
read_spef $views/${design}_$corner.spef

# Read the constraints without their driving cells
# write_timing_model counts a port's driving cell into every arc, 25 ps at the clock port,
# so the copy of the functional constraints leaves set_driving_cell out.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_clock_latency

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
