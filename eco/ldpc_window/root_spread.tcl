# ldpc_window root buffer spreading

set stage_input $::env(ECO_START)
source flow/ldpc_window/corners.tcl
source eco/common/supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_shapes {}
set rules $platform/rcx_patterns.rules
read_constraints 1

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}
proc drive {inst} {
    regexp {x(\d+)} [[$inst getMaster] getName] -> strength
    return $strength
}

# Find the clock buffers and the gated trees' roots
set clock_buffers {}
set roots {}
foreach inst [$block getInsts] {
    set out [$inst findITerm Y]
    if {$out eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend clock_buffers $inst
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict set roots $inst [$driver getInst]
    }
}
if {![dict size $roots]} { error "eco: no clock buffer hangs on a clock gate" }

# Measure each gated tree's register latency
# A register belongs to the tree of the clock gate that its clock pin traces back to through
# buffers. Latency is midway between early and late arrival at the slow corner.
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set tree_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set gate [gate_of [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$gate eq ""} { set gate free }
    dict lappend tree_pins $gate $pin
}
proc tree_latency {} {
    set result {}
    dict for {gate pins} $::tree_pins {
        set sum 0.0
        set high -1e9
        foreach pin $pins {
            set value [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
            set sum [expr {$sum + $value}]
            set high [expr {max($high, $value)}]
        }
        dict set result $gate [list [expr {$sum / [llength $pins]}] $high]
    }
    return $result
}

# Time the start layout on its own extraction
# The timer takes the extraction only with -for_timing, and the same extraction after the
# move gives each tree's change of latency.
extract_parasitics -ext_model_file $rules -for_timing
set before [tree_latency]
report_corner_slack "eco start"

# Find the roots of the packed cluster
# Every gated bank holds a row of check states across all 64 lanes, so the clock stage set
# the roots of most gated trees on one point, over the via stacks of one M5 pair. Only the
# roots move. The trunk buffers beside them stay, since moving them shifted every
# register's latency in the earlier spread.
set reach [expr {round(7.0 * $dbu)}]
set radius [expr {round(11.0 * $dbu)}]
set sum_x 0
set sum_y 0
dict for {inst gate} $roots {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set cluster_x [expr {$sum_x / [dict size $roots]}]
set cluster_y [expr {$sum_y / [dict size $roots]}]
set cluster {}
set held {}
foreach inst $clock_buffers {
    lassign [centre $inst] x y
    set inside [expr {abs($x - $cluster_x) <= $reach && abs($y - $cluster_y) <= $reach}]
    if {$inside && [dict exists $roots $inst]} {
        lappend cluster $inst
    } elseif {abs($x - $cluster_x) <= $reach + $radius && abs($y - $cluster_y) <= $reach + $radius} {
        lappend held [list $x $y]
        if {$inside} { puts "eco:   [$inst getName] [[$inst getMaster] getName] stays at [microns $x] [microns $y] um" }
    }
}
set cluster [lsort -command {apply {{a b} { expr {[drive $b] - [drive $a]} }}} $cluster]
puts "eco: [llength $cluster] of [dict size $roots] roots within [microns $reach] um of [microns $cluster_x] [microns $cluster_y] um, and [llength $held] other clock buffers within [microns [expr {$reach + $radius}]] um"

# Find the strap via stacks that feed each row
set feeds {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M5"} continue
            dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $box
}

# Give each root its own stack, near its clock gate
# A clock gate drives its root through a wire whose every micron adds about half a ps at
# the slow corner, so the cost of a stack is how much longer that wire gets. Stacks must
# stand 5 um across or half an M6 pitch along the strap from every other clock buffer, so
# that no stack feeds two of them. A root must also keep off the rails of a clock buffer on
# the next strap, since the rail between two loaded stacks sags most in its middle (0.264%
# on VSS between the trunk and a root in a trial). The cheapest pair of a root and a free
# stack is taken first, until every root has one.
set apart_x [expr {round(5.0 * $dbu)}]
set apart_y [expr {round($m6_pitch / 2 * $dbu)}]
set next_strap [expr {round(0.6 * $m5_pitch * $dbu)}]
set shared_rail [expr {round($rail_pitch * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set options {}
foreach inst $cluster {
    lassign [centre $inst] x y
    set gate [dict get $roots $inst]
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    set reach_before [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set width [[$inst getMaster] getWidth]
    set list {}
    dict for {row_y boxes} $rows {
        if {abs($row_y - $y) > $radius} continue
        foreach rail [list $row_y [expr {$row_y + $row_height}]] {
            if {![dict exists $feeds $rail]} continue
            foreach feed [lsort -integer -unique [dict get $feeds $rail]] {
                set move [expr {abs($feed - $x) + abs($row_y + $row_height / 2 - $y)}]
                if {$move > $radius} continue
                set left [expr {$feed - $width / 2}]
                set inside 0
                foreach box $boxes {
                    if {$left >= [$box xMin] && $left + $width <= [$box xMax]} { set inside 1 }
                }
                if {!$inside} continue
                set reach_after [expr {abs($feed - $gate_x) + abs($row_y + $row_height / 2 - $gate_y)}]
                set cost [expr {$reach_after - $reach_before + 0.25 * $move}]
                lappend list [list $cost $feed $left $row_y $reach_before $reach_after]
            }
        }
    }
    dict set options $inst [lsort -real -index 0 $list]
}
proc free_option {list chosen} {
    foreach option $list {
        lassign $option cost feed
        set row_y [lindex $option 3]
        set centre [expr {$row_y + $::row_height / 2}]
        set free 1
        foreach other $chosen {
            lassign $other ox oy
            set dx [expr {abs($ox - $feed)}]
            set dy [expr {abs($oy - $centre)}]
            if {($dx < $::apart_x && $dy < $::apart_y) || ($dx < $::next_strap && $dy < $::shared_rail)} { set free 0; break }
        }
        if {$free} { return $option }
    }
    return {}
}
set chosen $held
set targets {}
while {[dict size $targets] < [llength $cluster]} {
    set next {}
    foreach inst $cluster {
        if {[dict exists $targets $inst]} continue
        set option [free_option [dict get $options $inst] $chosen]
        if {$option eq {}} { error "eco: no free stack within [microns $radius] um for [$inst getName]" }
        if {$next eq {} || [lindex $option 0] < [lindex $next 1 0]} { set next [list $inst $option] }
    }
    lassign $next inst option
    lassign $option cost feed left row_y reach_before reach_after
    lappend chosen [list $feed [expr {$row_y + $row_height / 2}]]
    dict set targets $inst [list $left $row_y]
    puts "eco:   [$inst getName] to the stack at [microns $feed] [microns $row_y] um, [microns $reach_before] um from its gate before and [microns $reach_after] um after"
}

# Take the fill out and start the incremental routing
remove_fillers
global_route -start_incremental

# Move the roots and legalise them alone
set moved_nets {}
dict for {inst place} $targets {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set moved_nets $net 1 }
    }
}
legalise_alone $block [dict keys $targets]
dict for {inst place} $targets {
    lassign [centre $inst] x y
    puts "eco:   [$inst getName] now at [microns $x] [microns $y] um"
}
puts "eco: [llength $cluster] roots moved"

# Route the nets of every moved cell again
foreach net [dict keys $moved_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $moved_nets] nets routed again"
set_global_routing_layer_adjustment $min_layer-$max_layer 0.20
global_route -end_incremental
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $build/route_drc.rpt -verbose 1

# Compare each tree's latency with the start
proc compare_trees {before after stage} {
    puts "eco: $stage, tree latency at the slow corner, mean and latest, before and after, in ps"
    set changes {}
    dict for {gate figures} $after {
        lassign [dict get $before $gate] mean_before high_before
        lassign $figures mean_after high_after
        set change [expr {$mean_after - $mean_before}]
        dict set changes $gate $change
        puts [format "eco:   %-60s %7.1f %7.1f  %7.1f %7.1f  %+5.1f" $gate $mean_before $high_before $mean_after $high_after $change]
    }
    return $changes
}
extract_parasitics -ext_model_file $rules -for_timing
set changes [compare_trees $before [tree_latency] "after the move"]
report_corner_slack "eco root spread"

set moved_gates [lmap inst $cluster { dict get $roots $inst }]
set worst 0.0
foreach gate $moved_gates { set worst [expr {max($worst, abs([dict get $changes [$gate getName]]))}] }
puts "eco: largest change of a moved tree's mean latency [format %.1f $worst] ps"
set fd [open $build/rerouted.txt w]
foreach net [dict keys $moved_nets] { puts $fd [$net getName] }
close $fd

# Fill the rows and write the layout
write_eco_layout $build

# Fail on any marker that the ECO made
set markers [router_markers $build/route_drc.rpt [dict keys $moved_nets] [expr {round(0.1 * $dbu)}]]
puts "eco: $markers router markers of the ECO"
if {$markers} { error "eco: the router left $markers markers of the ECO in $build/route_drc.rpt" }
