# ldpc_window straps at the drop spots and scan-enable slew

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

# Read sign-off's parasitics of the start layout
read_spef -corner slow $::env(ECO_RUN)/parasitics/SS.spef
read_spef -corner fast $::env(ECO_RUN)/parasitics/FF.spef
read_constraints 1
report_corner_slack "eco start"
remove_fillers
global_route -start_incremental

# Repair slew on sign-off's parasitics
# Global routing underestimated a few long scan-enable branches, whose ends reached 0.40 ns
# against the library's 0.32 ns once extracted. The repair skips nets that carry a constant,
# so the scan controls are freed from their case analysis first. The margin covers the new
# cells' own wires.
set slew_margin 10
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set masters {}
foreach inst [$block getInsts] { dict set masters $inst [[$inst getMaster] getName] }
repair_design -slew_margin $slew_margin -case_ports
set changed {}
set nets {}
foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
    }
}
puts "eco: repair_design changed or added [llength $changed] cells"
legalise_alone $block $changed
check_placement -verbose
read_constraints 1

# Read the drop spots of both rails from sign-off's map
# Every supply pin over the spot limit is a spot. The limit is the share left once the top's
# 1.8% is taken from the 2.4% that the levels may drop together.
set spot_limit_pct 0.55
set supply_volts 0.63
set spots {}
foreach {name nominal} {VDD 0.63 VSS 0.0} {
    set fd [open $::env(ECO_RUN)/ir/$name.voltage.csv]
    gets $fd header
    if {[lindex [split $header ,] 5] ne "Voltage"} { error "eco: $name.voltage.csv has no voltage column" }
    while {[gets $fd line] >= 0} {
        lassign [split $line ,] inst term layer x y volts
        set drop [expr {abs($nominal - $volts) / $supply_volts * 100.0}]
        if {$drop > $spot_limit_pct} { lappend spots [list $drop $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] }
    }
    close $fd
}
set spots [lsort -real -decreasing -index 0 $spots]
puts "eco: [llength $spots] supply pins over $spot_limit_pct% of drop"

# Add a strap of the spot's rail near each spot
# A spot lies on a rail stretch far from any via stack, as where the core straps stop above a
# macro halo. The new M5 strap stands on the nearest track of the nearest core strap's
# columns that is clear of all M5 metal and crosses the spot's own rail, from the rail's M6
# strap below the spot to the one above it, with a via stack on each of its rails that it
# crosses. A spot within reach of a new strap of its rail is served.
set reach [expr {round(3.0 * $dbu)}]
set most_straps 24
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set spacing [expr {round($m5_spacing * $dbu)}]
set width [expr {round($m5_width * $dbu)}]
set taken [m5_taken $block]
set added {}
foreach spot $spots {
    lassign $spot drop name x y
    set served 0
    foreach strap $added {
        lassign $strap owner a b c d
        if {$owner eq $name && abs(($a + $c) / 2 - $x) <= $reach && $y > $b && $y < $d} { set served 1 }
    }
    if {$served} continue
    if {[llength $added] >= $most_straps} { error "eco: more than $most_straps straps would be needed" }

    set net [$block findNet $name]
    set wire [lindex [$net getSWires] 0]
    set m6 [supply_boxes $net M6 *]
    set below [m6_near $m6 $x $x $y below]
    set above [m6_near $m6 $x $x $y above]
    if {$below eq {} || $above eq {}} { error "eco: no $name M6 strap around the spot at ([microns $x], [microns $y]) um" }
    set b [lindex $below 1]
    set d [lindex $above 3]

    # Try the tracks of the nearest core strap's columns, nearest first
    set column {}
    foreach strap [supply_boxes $net M5 STRIPE] {
        lassign $strap left bottom right top
        if {$top - $bottom < 20 * $reach} continue
        if {$column eq {} || abs($left - $x) < abs($column - $x)} { set column $left }
    }
    set rails [supply_boxes $net M2 FOLLOWPIN]
    set spot_rails {}
    foreach rail $rails {
        if {abs(([lindex $rail 1] + [lindex $rail 3]) / 2 - $y) <= [lindex $rail 3] - [lindex $rail 1]} { lappend spot_rails $rail }
    }
    set candidates {}
    for {set step -40} {$step <= 40} {incr step} {
        set a [expr {$x - ($x - $column) % $track_step + $step * $track_step}]
        lappend candidates [list [expr {abs($a + $width / 2 - $x)}] $a]
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance a
        set c [expr {$a + $width}]
        if {$distance > $reach} break
        if {![clear new $a $b $c $d]} continue
        set on_rail 0
        foreach rail $spot_rails {
            if {[lindex $rail 0] <= $a && [lindex $rail 2] >= $c} { set on_rail 1 }
        }
        if {!$on_rail} continue
        add_box $wire $m5 $a $b $c $d STRIPE
        dict lappend taken added [list $a $b $c $d]
        set crossed {}
        foreach box $m6 {
            if {[lindex $box 1] >= $b && [lindex $box 3] <= $d && [lindex $box 0] <= $a && [lindex $box 2] >= $c} { lappend crossed $box }
        }
        set stacks [join_strap $net $wire $rails $a $c [lindex $below 3] [lindex $above 1] $crossed]
        lappend added [list $name $a $b $c $d]
        puts [format "eco: %s strap at %s um from %s to %s um, %d rail stacks, for %.3f%% at (%s, %s) um" \
            $name [microns $a] [microns $b] [microns $d] $stacks $drop [microns $x] [microns $y]]
        set placed 1
        break
    }
    if {!$placed} { error "eco: no free $name track within reach of the spot at ([microns $x], [microns $y]) um" }
}
puts "eco: [llength $added] straps added"

# Route again the repaired nets and every net that the new metal touches
foreach net [touched_nets $block [expr {round(0.1 * $dbu)}]] { dict set nets $net 1 }
foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set fd [open $build/rerouted.txt w]
foreach net [dict keys $nets] { puts $fd [$net getName] }
close $fd
puts "eco: [dict size $nets] nets routed again"
set_global_routing_layer_adjustment $min_layer-$max_layer 0.20
global_route -end_incremental
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $build/route_drc.rpt -verbose 1
check_power_grid -net VDD
check_power_grid -net VSS

# Fill the rows and write the layout
write_eco_layout $build

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints 1
report_corner_slack "eco spot straps"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fail on any marker that the ECO made
set markers [router_markers $build/route_drc.rpt [dict keys $nets] [expr {round(0.1 * $dbu)}]]
puts "eco: $markers router markers of the ECO"
if {$markers} { error "eco: the router left $markers markers of the ECO in $build/route_drc.rpt" }
