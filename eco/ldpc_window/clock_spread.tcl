# ldpc_window clock buffer spreading

set stage_input $::env(ECO_START)
source flow/ldpc_window/corners.tcl
source eco/common/supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_shapes {}
estimate_parasitics -placement
read_constraints 1
report_corner_slack "eco start"

# Find the clock buffers
set clock_buffers {}
foreach inst [$block getInsts] {
    set out [$inst findITerm Y]
    if {$out eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [$out getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clock_buffers $inst }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the packed cluster around the gated trees' root buffers
# Every gated bank holds a row of check states across all 64 lanes, so the root buffer of
# each gate's tree lands on the same point, and the leaf and trunk buffers near them pack
# around it. The cluster is every clock buffer within 7 um of the roots' middle.
set reach [expr {round(7.0 * $dbu)}]
proc drive {inst} {
    regexp {x(\d+)} [[$inst getMaster] getName] -> strength
    return $strength
}
set roots {}
foreach inst $clock_buffers {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} { lappend roots $inst }
}
if {![llength $roots]} { error "eco: no clock buffer hangs on a clock gate" }
set sum_x 0
set sum_y 0
foreach inst $roots {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set cluster_x [expr {$sum_x / [llength $roots]}]
set cluster_y [expr {$sum_y / [llength $roots]}]
set cluster {}
set total 0
foreach inst $clock_buffers {
    lassign [centre $inst] x y
    if {abs($x - $cluster_x) <= $reach && abs($y - $cluster_y) <= $reach} {
        lappend cluster $inst
        incr total [drive $inst]
    }
}
puts "eco: [llength $roots] root buffers of gated trees"
set cluster [lsort -command {apply {{a b} { expr {[drive $b] - [drive $a]} }}} $cluster]
puts "eco: [llength $cluster] clock buffers of total drive $total within [format %.1f [expr {$reach / double($dbu)}]] um of [format %.2f [expr {$cluster_x / double($dbu)}]] [format %.2f [expr {$cluster_y / double($dbu)}]] um"
foreach inst $cluster {
    lassign [centre $inst] x y
    puts "eco:   [$inst getName] [[$inst getMaster] getName] at [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] um"
}

# Find the strap via stacks that feed each row
# A clock buffer beside a stack draws its current straight up the strap. The flow put every
# buffer of this cluster beside one, so they stand one above the other on two straps.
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

# Give each buffer its own stack, at least half an M6 pitch from the others along a strap
# The strongest buffers choose first, each the nearest free stack within the search radius.
set radius [expr {round(11.0 * $dbu)}]
set apart_x [expr {round(5.0 * $dbu)}]
set apart_y [expr {round($m6_pitch / 2 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chosen {}
set targets {}
foreach inst $cluster {
    lassign [centre $inst] x y
    set width [[$inst getMaster] getWidth]
    set pick {}
    dict for {row_y boxes} $rows {
        if {abs($row_y - $cluster_y) > $radius} continue
        set rail_y [expr {$row_y + $row_height}]
        foreach rail [list $row_y $rail_y] {
            if {![dict exists $feeds $rail]} continue
            foreach feed [lsort -integer -unique [dict get $feeds $rail]] {
                if {abs($feed - $cluster_x) > $radius} continue
                set left [expr {$feed - $width / 2}]
                set inside 0
                foreach box $boxes {
                    if {$left >= [$box xMin] && $left + $width <= [$box xMax]} { set inside 1 }
                }
                if {!$inside} continue
                set free 1
                foreach other $chosen {
                    lassign $other ox oy
                    if {abs($ox - $feed) < $apart_x && abs($oy - $row_y) < $apart_y} { set free 0; break }
                }
                if {!$free} continue
                set cost [expr {abs($feed - $x) + abs($row_y - $y)}]
                if {$pick eq {} || $cost < [lindex $pick 0]} { set pick [list $cost $feed $left $row_y] }
            }
        }
    }
    if {$pick eq {}} { error "eco: no free stack within [expr {$radius / $dbu}] um for [$inst getName]" }
    lassign $pick cost feed left row_y
    lappend chosen [list $feed $row_y]
    dict set targets $inst [list $left $row_y]
}

# Take the fill out and start the incremental routing
remove_fillers
global_route -start_incremental

# Move the buffers and legalise them alone
# Every other cell is locked, so only the cluster's buffers move to legal places.
set statuses {}
foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
}
proc lock_all_but {block moving} {
    set free {}
    foreach inst $moving { dict set free $inst 1 }
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [dict exists $free $inst]} continue
        $inst setPlacementStatus LOCKED
    }
}
proc unlock {block statuses} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "LOCKED"} continue
        if {[dict exists $statuses $inst]} {
            $inst setPlacementStatus [dict get $statuses $inst]
        } else {
            $inst setPlacementStatus PLACED
        }
    }
}
set moved_nets {}
dict for {inst place} $targets {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set moved_nets $net 1 }
    }
}
lock_all_but $block [dict keys $targets]
detailed_placement
unlock $block $statuses
set cells_moved 0
foreach inst $cluster {
    lassign [centre $inst] x y
    incr cells_moved
    puts "eco:   [$inst getName] now at [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] um"
}
puts "eco: $cells_moved clock buffers moved"

# Route the nets of every moved cell again
foreach net [dict keys $moved_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set fd [open $build/rerouted.txt w]
foreach net [dict keys $moved_nets] { puts $fd [$net getName] }
close $fd
puts "eco: [dict size $moved_nets] nets routed again"
set_global_routing_layer_adjustment $min_layer-$max_layer 0.20
global_route -end_incremental
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $build/route_drc.rpt -verbose 1

# Fill the rows again, as the flow does
set fillers {}
foreach vt $::env(VT) {
    set flavour [string index $vt 0]
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_constraints 1
report_corner_slack "eco clock spread"

# Fail on any marker that the ECO made
set markers [router_markers $build/route_drc.rpt [dict keys $moved_nets] [expr {round(0.1 * $dbu)}]]
puts "eco: $markers router markers of the ECO"
if {$markers} { error "eco: the router left $markers markers of the ECO in $build/route_drc.rpt" }
