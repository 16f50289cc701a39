# ldpc_slice setup at both corners

source flow/common/platform.tcl

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_lef $::env(WINDOW_LEF)

# Keep the first release of each cell group, as sign-off does, since SIMPLE RVT ships a
# second fast file whose tables differ.
proc first_releases {files} {
    set kept {}
    foreach file [lsort $files] {
        set group [regsub {_nldm_[0-9]+.*$} [file tail $file] ""]
        if {![dict exists $kept $group]} { dict set kept $group $file }
    }
    dict values $kept
}
set liberty_fast [first_releases $liberty_fast]

# Load the slow and the fast corner, each with its own partition view
# The register files have one view, which serves both.
define_corners slow fast
foreach file $liberty_slow { read_liberty -corner slow $file }
foreach file $liberty_fast { read_liberty -corner fast $file }
foreach corner {slow fast} {
    foreach file $macro_liberty { read_liberty -corner $corner $file }
}
read_liberty -corner slow $::env(WINDOW_LIB)
read_liberty -corner fast $::env(WINDOW_FAST_LIB)

source flow/ldpc_slice/settings.tcl
set build $::env(BUILD_DIR)
read_db $stage_input
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Keep each port's own buffer through the repairs, which would else take out those that do not pay
set_opt_config -keep_port_buffers 1

# Read the constraints, after the tree with propagated clocks
# The port budgets count from the registers' mean clock arrival, which needs the tree and its
# wires, so a stage calls this once its parasitics are in place. scan_en is let free so that
# the shift paths into every SI pin are timed and get their hold repaired as well.
proc read_constraints {built} {
    set ::clock_tree_built $built
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_en]
    if {$built} {
        set_propagated_clock [all_clocks]

        # Ask 25 ps more hold of the outer-decoder outputs than the constraints do
        # Timed flat, the registers' mean clock arrival also counts the partitions' registers,
        # which moved the output budgets' reference 17 ps later in one build, and od_data
        # then missed hold by 5 ps.
        set_output_delay {*}[at_mean_arrival clk_core] -min -25 [get_ports od_*]
    }
}

# Print setup and hold slack of each corner, in ps
proc report_corner_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            lappend figures [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
        puts "$stage: $corner setup WNS [lindex $figures 0] TNS [lindex $figures 1], hold WNS [lindex $figures 2] TNS [lindex $figures 3] ps"
    }
}
