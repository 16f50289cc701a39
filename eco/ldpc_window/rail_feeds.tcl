# ldpc_window rail ends and lane array straps

set stage_input $::env(ECO_START)
source flow/ldpc_window/corners.tcl
source eco/common/supply.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set eco_shapes {}
proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# Remove the tie cell that scan stitching left behind
# Synthesis ties each scan output low through one buffer, and stitching takes the port and
# the tie's own loads but leaves the buffers, whose outputs then drive nothing. A tie goes
# with its buffers when every load on its net is such a buffer.
proc net_loaded {net} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { return 1 }
    }
    return 0
}
set dangling {}
foreach tie [$block getInsts] {
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    foreach out [$tie getITerms] {
        if {![$out isOutputSignal] || [set net [$out getNet]] eq "NULL" || [llength [$net getBTerms]]} continue
        set buffers {}
        set kept 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { set kept 1; break }
            if {[net_loaded [[$inst findITerm Y] getNet]]} { set kept 1; break }
            lappend buffers $inst
        }
        if {!$kept && [llength $buffers]} { lappend dangling [list $tie $net $buffers] }
    }
}
set removed {}
foreach entry $dangling {
    lassign $entry tie net buffers
    puts "eco: [$tie getName] [[$tie getMaster] getName] on [$net getName] drives [llength $buffers] buffers without a load"
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }
    lappend removed [$tie getName]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed: [join $removed {, }]"
if {![llength $removed]} { error "eco: no tie cell drives only unloaded buffers" }

# Set new straps half a pitch from the grid's, on the M5 tracks
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set shift [expr {$track_step * round($m5_pitch * $dbu / 2 / $track_step)}]
set spacing [expr {round($m5_spacing * $dbu)}]
set taken [m5_taken $block]

# Add a strap with its stacks, from the M6 strap below a span to the one above
# Where the track already holds a piece of the same rail, the new strap takes that piece's
# track and covers only the rest of the span, so that no via lands twice.
proc add_strap {name x0 x1 low high what} {
    set net [[ord::get_db_block] findNet $name]
    set wire [lindex [$net getSWires] 0]
    set m6 [supply_boxes $net M6 *]
    set below [m6_near $m6 $x0 $x1 $low below]
    set above [m6_near $m6 $x0 $x1 $high above]

    # Stop at the outermost M6 strap where the span reaches past it
    if {$below eq {}} { set below [m6_near $m6 $x0 $x1 $low above] }
    if {$above eq {}} { set above [m6_near $m6 $x0 $x1 $high below] }
    if {$below eq {} || $above eq {} || [lindex $below 1] >= [lindex $above 3]} {
        puts "eco: no $name M6 strap around [microns $low] to [microns $high] um at [microns $x0] um for $what"
        return 0
    }
    set b [lindex $below 1]
    set d [lindex $above 3]

    # Take the track of a same-rail piece there, and leave out the span it covers
    set covered {}
    foreach piece [supply_boxes $net M5 STRIPE] {
        lassign $piece a - c -
        if {$a > $x1 + $::spacing || $c < $x0 - $::spacing} continue
        if {![llength $covered]} { lassign [list $a $c] x0 x1 }
        lappend covered [list [lindex $piece 1] [lindex $piece 3]]
    }
    set spans [list [list $b $d]]
    foreach range $covered {
        lassign $range y0 y1
        set left {}
        foreach span $spans {
            lassign $span p0 p1
            if {$y1 <= $p0 || $y0 >= $p1} { lappend left $span; continue }
            if {$y0 > $p0} { lappend left [list $p0 $y0] }
            if {$y1 < $p1} { lappend left [list $y1 $p1] }
        }
        set spans $left
    }

    # Add each uncovered span with a stack on every rail and M6 strap inside it
    set added 0
    foreach span $spans {
        lassign $span p0 p1
        if {![clear $name $x0 $p0 $x1 $p1]} {
            puts "eco: $name strap at [microns $x0] um from [microns $p0] to [microns $p1] um for $what is not clear"
            continue
        }
        set crossed {}
        foreach box $m6 {
            if {[lindex $box 1] >= $p0 && [lindex $box 3] <= $p1} { lappend crossed $box }
        }
        set inner_low [expr {$p0 == $b ? [lindex $below 3] : $p0}]
        set inner_high [expr {$p1 == $d ? [lindex $above 1] : $p1}]
        add_box $wire $::m5 $x0 $p0 $x1 $p1 STRIPE
        dict lappend ::taken added [list $x0 $p0 $x1 $p1]
        set stacks [join_strap $net $wire [supply_boxes $net M2 FOLLOWPIN] $x0 $x1 $inner_low $inner_high $crossed]
        puts "eco: $name strap for $what at [microns $x0] um from [microns $p0] to [microns $p1] um, $stacks rail stacks"
        incr added
    }
    return [expr {$added > 0}]
}

# Find the rail ends that lie far from a stack
# The clock stage and the grid feed each rail from the M5 stacks along it. Where a row starts
# beside a macro's blockage, the first stack can stand 6 to 7 um in, and the partition's worst
# VDD drop (0.422% at (100.9, 15.4) um in the strap ECO's sign-off run) sits on such a rail
# end. A group of rail ends at one x gets a strap half a pitch inside the end, over the
# group's rows.
set end_reach [expr {round(5.0 * $dbu)}]
set rail_pitch_dbu [expr {round($rail_pitch * $dbu)}]
set end_straps 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set stacks {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
            dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set ends {}
    foreach rail [supply_boxes $net M2 FOLLOWPIN] {
        lassign $rail a b c d
        set y [expr {($b + $d) / 2}]
        if {![dict exists $stacks $y]} continue
        set inside {}
        foreach x [dict get $stacks $y] {
            if {$x >= $a && $x <= $c} { lappend inside $x }
        }
        set inside [lsort -integer $inside]
        if {![llength $inside]} continue
        set first [lindex $inside 0]
        set last [lindex $inside end]
        if {$first - $a > $end_reach} { dict lappend ends [list west $a $first] $y }
        if {$c - $last > $end_reach} { dict lappend ends [list east $c $last] $y }
    }
    set stripes [supply_boxes $net M5 STRIPE]
    dict for {key heights} $ends {
        lassign $key side end feed
        set offset [expr {$side eq "west" ? -$shift : $shift}]
        set track {}
        foreach stripe $stripes {
            if {[lindex $stripe 0] <= $feed && [lindex $stripe 2] >= $feed} { set track [lmap value [list [lindex $stripe 0] [lindex $stripe 2]] { expr {$value + $offset} }] }
        }
        if {$track eq {}} { error "eco: no $name strap over the stack at [microns $feed] um" }
        lassign $track x0 x1
        if {($side eq "west" && $x0 <= $end) || ($side eq "east" && $x1 >= $end)} continue
        set heights [lsort -integer $heights]
        set low [lindex $heights 0]
        set previous $low
        foreach y [concat [lrange $heights 1 end] [list {}]] {
            if {$y ne {} && $y - $previous <= 2 * $rail_pitch_dbu} {
                set previous $y
                continue
            }
            set what "[llength $heights] rail ends at [microns $end] um"
            incr end_straps [add_strap $name $x0 $x1 $low $previous $what]
            set low $y
            set previous $y
        }
    }
}
puts "eco: $end_straps straps added at rail ends"
if {!$end_straps} { error "eco: no strap added at a rail end" }

# Add straps beside the pair that feeds the lane array's leaf clock buffers
# Five leaf buffers of the gated and free trees stand on the M5 pair at 38.6 um between 67
# and 72 um, and the worst VSS drop after the release 1.0 ECOs lies 3 um east of it (0.386% at
# (41.8, 68.0) um). Each rail gets a strap half a pitch east of its nearest strap west of the
# spot, over one M6 period above and below it.
set lane_spot [lmap value {41.77 68.04} { expr {round($value * $dbu)} }]
lassign $lane_spot spot_x spot_y
set spot_straps 0
foreach name {VDD VSS} {
    set nearest {}
    foreach strap [supply_boxes [$block findNet $name] M5 STRIPE] {
        lassign $strap x0 y0 x1 y1
        if {$x1 > $spot_x || $y0 > $spot_y || $y1 < $spot_y} continue
        if {$nearest eq {} || $x0 > [lindex $nearest 0]} { set nearest $strap }
    }
    if {$nearest eq {}} { error "eco: no $name strap west of the lane array spot" }
    lassign $nearest x0 y0 x1 y1
    set reach [expr {round($m6_pitch * $dbu)}]
    incr spot_straps [add_strap $name [expr {$x0 + $shift}] [expr {$x1 + $shift}] [expr {$spot_y - $reach}] [expr {$spot_y + $reach}] "the lane array spot"]
}
if {$spot_straps != 2} { error "eco: $spot_straps of 2 straps added at the lane array spot" }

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

# Fill the removed cells' sites and write the layout
write_eco_layout $build

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints 1
report_corner_slack "eco rail feeds"

# Fail on any marker that the ECO made
set markers [router_markers $build/route_drc.rpt $touched [expr {round(0.1 * $dbu)}]]
puts "eco: $markers router markers of the ECO"
if {$markers} { error "eco: the router left $markers markers of the ECO in $build/route_drc.rpt" }
