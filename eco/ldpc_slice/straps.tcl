# ldpc_slice straps across the register file halos

set stage_input $::env(ECO_START)
source flow/ldpc_slice/corners.tcl
source eco/common/supply.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set eco_shapes {}
set spacing [expr {round($m5_spacing * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set slack [expr {round(0.5 * $dbu)}]

# Find the macros whose own metal stays below M5
# The partitions route on M5 and M6, so no top strap may cross them.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set high 0
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getRoutingLevel] >= [$m5 getRoutingLevel]} { set high 1 }
    }
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] >= [$m5 getRoutingLevel]} { set high 1 }
            }
        }
    }
    if {!$high} { lappend macros $inst }
}
puts "eco: [llength $macros] macros with no metal on M5 or above"

# Keep the new M5 off the other rail's metal
set taken {}
foreach name {VDD VSS} {
    dict set taken $name [supply_boxes [$block findNet $name] M5 metal]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M5"} { dict lappend taken obstruction [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
proc clear {name x0 y0 x1 y1} {
    dict for {owner boxes} $::taken {
        foreach box $boxes {
            lassign $box a b c d
            if {!($x0 < $c + $::spacing && $x1 > $a - $::spacing && $y0 < $d + $::spacing && $y1 > $b - $::spacing)} continue
            if {$owner ne $name || ($x0 >= $c || $x1 <= $a)} { return 0 }
        }
    }
    return 1
}

# Keep new metal 1 um from the ports
# The outer-decoder pins enter on M4 and M5 at the notch's edge, right beside the gather's
# register files, and stacks there shorted them.
set pin_reach [expr {round(1.0 * $dbu)}]
set port_boxes {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend port_boxes [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
                [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
        }
    }
}
proc near_port {x0 y0 x1 y1} {
    foreach box $::port_boxes {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} { return 1 }
    }
    return 0
}

# Carry each macro strap across the halo to the next M6 strap of its rail
# The register files' own M5 straps end at the macro's edge and the core's straps start
# beyond the halo, so the first rails past each edge of the macro have no via for the width
# of the macro. The gather's register files beside the notch, which is fed sideways, showed
# the top's own worst drop there.
set carried 0
set stacks 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [lindex [$net getSWires] 0]
    set rails [supply_boxes $net M2 FOLLOWPIN]
    set m6 [supply_boxes $net M6 *]
    set straps [supply_boxes $net M5 STRIPE]
    foreach macro $macros {
        set box [$macro getBBox]
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
            foreach side {top bottom} {
                if {$side eq "top"} {
                    if {$y1 < [$box yMax] - $slack || $y1 > [$box yMax] + $halo + $slack} continue
                    set next {}
                    foreach m6_box $m6 {
                        lassign $m6_box a b c d
                        if {$a > $x0 || $c < $x1 || $b <= $y1} continue
                        if {$next eq {} || $b < [lindex $next 1]} { set next $m6_box }
                    }
                    if {$next eq {}} continue
                    set low $y1
                    set high [lindex $next 3]
                } else {
                    if {$y0 > [$box yMin] + $slack || $y0 < [$box yMin] - $halo - $slack} continue
                    set next {}
                    foreach m6_box $m6 {
                        lassign $m6_box a b c d
                        if {$a > $x0 || $c < $x1 || $d >= $y0} continue
                        if {$next eq {} || $d > [lindex $next 3]} { set next $m6_box }
                    }
                    if {$next eq {}} continue
                    set low [lindex $next 1]
                    set high $y0
                }
                if {![clear $name $x0 $low $x1 $high] || [near_port $x0 $low $x1 $high]} continue
                add_box $wire $m5 $x0 $low $x1 $high STRIPE
                dict lappend taken $name [list $x0 $low $x1 $high]
                set x [expr {($x0 + $x1) / 2}]
                foreach rail $rails {
                    lassign $rail a b c d
                    set y [expr {($b + $d) / 2}]
                    if {$y <= $low || $y >= $high || $a > $x0 || $c < $x1} continue
                    add_stack $net $wire $x $y {M2 M3 M4}
                    incr stacks
                }
                lassign $next a b c d
                add_stack $net $wire $x [expr {($b + $d) / 2}] {M5}
                incr carried
            }
        }
    }
}
puts "eco: $carried macro straps carried across the halos, $stacks rail via stacks"
if {$carried == 0} { error "eco: no macro strap could be carried across its halo" }

# Route again every net that the new metal touches
set touched [touched_nets $block [expr {round(0.1 * $dbu)}]]
puts "eco: [llength $touched] signal nets touch the new supply metal"
set fd [open $build/rerouted.txt w]
foreach net $touched { puts $fd [$net getName] }
close $fd
reroute $block $touched $min_layer $max_layer $build/route_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_constraints 1
report_corner_slack "eco straps"

# Fail on any marker that the ECO made
set markers [router_markers $build/route_drc.rpt $touched [expr {round(0.1 * $dbu)}]]
puts "eco: $markers router markers of the ECO"
if {$markers} { error "eco: the router left $markers markers of the ECO in $build/route_drc.rpt" }
