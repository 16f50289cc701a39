# ldpc_window straps and vias above the macro row

set stage_input $::env(ECO_START)
source flow/ldpc_window/corners.tcl
source eco/common/supply.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set eco_shapes {}

# Find the tops of the macro halos
set halo_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend halo_tops [expr {[[$inst getBBox] yMax] + round($macro_halo * $dbu)}] }
}
set halo_tops [lsort -integer -unique $halo_tops]
puts "eco: macro halos end at [join [lmap top $halo_tops { format %.3f [expr {$top / double($dbu)}] }] {, }] um"
proc above_halo {y} {
    foreach top $::halo_tops {
        if {$y > $top && $y <= $top + round($::m6_pitch * $::dbu)} { return 1 }
    }
    return 0
}

# Set the added straps half a pitch from the grid's, on the M5 tracks
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set shift [expr {$track_step * round($m5_pitch * $dbu / 2 / $track_step)}]
set spacing [expr {round($m5_spacing * $dbu)}]
set core [$block getCoreArea]

# Keep the new M5 off the other rail's metal and off the macros' pin columns
set taken [m5_taken $block]

# Carry the straps that stop above the halos down to the M6 strap below, and add one beside each
# The core's M5 straps end on the first rail above the macros' halos, so the rows there
# draw their current from the M6 pair above alone, and the ground rail on the message
# macros' halo edge has no via for 43 um. Each such strap is carried down over the macro to
# the M6 pair that crosses it. A second strap half a pitch away spans the same rows and the
# next M6 period above them, since with one period the spot above the channel macros, 7 um
# above their halos, kept its 0.48% on VDD.
set extended 0
set added 0
set stacks 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [lindex [$net getSWires] 0]
    set rails [supply_boxes $net M2 FOLLOWPIN]
    set m6 [supply_boxes $net M6 *]
    foreach strap [supply_boxes $net M5 STRIPE] {
        lassign $strap x0 y0 x1 y1
        if {![above_halo $y0]} continue
        set below [m6_near $m6 $x0 $x1 $y0 below]
        set above [m6_near $m6 $x0 $x1 $y0 above]
        if {$below eq {} || $above eq {}} continue
        set second [m6_near $m6 $x0 $x1 [lindex $above 3] above]
        if {$second eq {}} { set second $above }

        # Extend the strap where the other rail's macro straps leave room
        if {[clear $name $x0 [lindex $below 1] $x1 $y0]} {
            add_box $wire $m5 $x0 [lindex $below 1] $x1 $y0 STRIPE
            incr stacks [join_strap $net $wire $rails $x0 $x1 [lindex $below 3] $y0 [list $below]]
            incr extended
            puts "eco: $name strap at [format %.3f [expr {$x0 / double($dbu)}]] um carried down to [format %.3f [expr {[lindex $below 1] / double($dbu)}]] um"
        } else {
            puts "eco: $name strap at [format %.3f [expr {$x0 / double($dbu)}]] um cannot be carried down"
        }

        # Add a strap on either side where the tracks are free, one for each gap
        foreach offset [list $shift [expr {-$shift}]] {
            set a [expr {$x0 + $offset}]
            set c [expr {$x1 + $offset}]
            set b [lindex $below 1]
            set d [lindex $second 3]
            if {$a < [$core xMin] || $c > [$core xMax] || ![clear $name $a $b $c $d]} continue
            add_box $wire $m5 $a $b $c $d STRIPE
            dict lappend taken added [list $a $b $c $d]
            incr stacks [join_strap $net $wire $rails $a $c [lindex $below 3] [lindex $second 1] [lsort -unique [list $below $above $second]]]
            incr added
            puts "eco: $name strap added at [format %.3f [expr {$a / double($dbu)}]] um from [format %.3f [expr {$b / double($dbu)}]] to [format %.3f [expr {$d / double($dbu)}]] um"
        }
    }
}
puts "eco: $extended straps carried down, $added straps added, $stacks rail via stacks"
if {$extended + $added == 0} { error "eco: no strap stops above the macro halos" }

# Add straps beside the pair under the gated trees' root buffers
# The root buffers of the gated clock trees stand over the via stacks of the M5 pair at
# 92.6 um, between 58 and 69 um, and the worst drop of both rails lies there (0.44% on VDD,
# 0.49% on VSS in the frozen layout's sign-off run). Each rail gets a strap half a pitch to
# either side of that pair, from the M6 strap below the box to the one above it, with a stack
# on each of its rails, so that the rows there and the clock-spread ECO have more stacks.
set hot_box [lmap value {86.0 58.0 100.0 69.0} { expr {round($value * $dbu)} }]
lassign $hot_box hot_x0 hot_y0 hot_x1 hot_y1
set hot_added 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [lindex [$net getSWires] 0]
    set rails [supply_boxes $net M2 FOLLOWPIN]
    set m6 [supply_boxes $net M6 *]
    foreach strap [supply_boxes $net M5 STRIPE] {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $hot_x0 || $x1 > $hot_x1 || $y0 > $hot_y0 || $y1 < $hot_y1} continue
        set below [m6_near $m6 $x0 $x1 $hot_y0 below]
        set above [m6_near $m6 $x0 $x1 $hot_y1 above]
        if {$below eq {} || $above eq {}} { error "eco: no $name M6 strap around the root buffers" }
        set b [lindex $below 1]
        set d [lindex $above 3]
        set crossed {}
        foreach box $m6 {
            if {[lindex $box 1] >= $b && [lindex $box 3] <= $d} { lappend crossed $box }
        }
        foreach offset [list $shift [expr {-$shift}]] {
            set a [expr {$x0 + $offset}]
            set c [expr {$x1 + $offset}]
            if {![clear $name $a $b $c $d]} {
                puts "eco: $name strap at [format %.3f [expr {$a / double($dbu)}]] um beside the root buffers is not clear"
                continue
            }
            add_box $wire $m5 $a $b $c $d STRIPE
            dict lappend taken added [list $a $b $c $d]
            incr stacks [join_strap $net $wire $rails $a $c [lindex $below 3] [lindex $above 1] $crossed]
            incr hot_added
            puts "eco: $name strap added beside the root buffers at [format %.3f [expr {$a / double($dbu)}]] um from [format %.3f [expr {$b / double($dbu)}]] to [format %.3f [expr {$d / double($dbu)}]] um"
        }
    }
}
puts "eco: $hot_added straps added beside the root buffers, $stacks rail via stacks in all"
if {$hot_added == 0} { error "eco: no strap added beside the root buffers" }

# Route again every net that the new metal touches
set touched [touched_nets $block [expr {round(0.1 * $dbu)}]]
puts "eco: [llength $touched] signal nets touch the new supply metal"
set fd [open $build/rerouted.txt w]
foreach net $touched { puts $fd [$net getName] }
close $fd
set_global_routing_layer_adjustment $min_layer-$max_layer 0.20
reroute $block $touched $min_layer $max_layer $build/route_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_constraints 1
report_corner_slack "eco straps"

# Fail on any marker that the ECO made
set markers [router_markers $build/route_drc.rpt $touched [expr {round(0.1 * $dbu)}]]
puts "eco: $markers router markers of the ECO"
if {$markers} { error "eco: the router left $markers markers of the ECO in $build/route_drc.rpt" }
