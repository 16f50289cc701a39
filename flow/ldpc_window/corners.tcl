# ldpc_window setup at both corners

source flow/common/platform.tcl
source flow/ldpc_window/libraries.tcl

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }

# Load the slow and the fast corner, so that repairs see setup and hold together
# The register files have one view, which serves both.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach file [corner_liberty $tag] { read_liberty -corner $corner $file }
    foreach file $macro_liberty { read_liberty -corner $corner $file }
}

source flow/ldpc_window/settings.tcl
set build $::env(BUILD_DIR)
read_db $stage_input
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_names [regsub -all {\\} [$inst getName] ""] }
}
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Read the constraints, after the tree with propagated clocks
# The port budgets count from the registers' mean clock arrival, which needs the tree and
# its wires, so a stage calls this once its parasitics are in place.
proc read_constraints {built} {
    set ::clock_tree_built $built
    read_sdc $::env(SDC)
    if {$built} {
        set_propagated_clock [all_clocks]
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

# Measure clock arrivals, midway between early and late
# The registers' latency leaves out the register files and the clock gates' own clock pins.
proc clock_arrival {pin {corner slow}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc register_latency {corner} {
    set low {}
    set high {}
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_full_name $cell] in $::macro_names || [string match ICG* [get_property $cell ref_name]]} continue
        set arrival [clock_arrival $pin $corner]
        set low [expr {$low eq {} ? $arrival : min($low, $arrival)}]
        set high [expr {$high eq {} ? $arrival : max($high, $arrival)}]
        set sum [expr {$sum + $arrival}]
        incr count
    }
    list $low [expr {$sum / $count}] $high
}
proc mean_arrival {pins {corner slow}} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

# Ask the input ports for more hold than the constraints do
# The port budgets count from the register nearest the mean clock arrival, and that register
# changes once sign-off extracts the routes. A port that met hold by a few ps on the
# estimates missed it by 0.3 ps at sign-off, so the repairs see every input this much
# earlier. Reports after a repair show the tighter figure.
proc tighten_port_hold {margin} {
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$margin}] [all_inputs -no_clocks]
}
