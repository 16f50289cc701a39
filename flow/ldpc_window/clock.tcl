# ldpc_window clock tree

set stage_input $::env(BUILD_DIR)/placed.odb
source flow/ldpc_window/corners.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
read_constraints 0

# Give every port but the clock a buffer of its own, and keep it
# Some inputs fed gates straight from the pin (bist_start, cfg_cg_force, in_start, in_valid,
# rst_n), and scan_out[7] shared its flop's output with an inverter. Ports held by case
# analysis are buffered too, which buffer_ports would skip. The buffers are kept from repair,
# which had taken the one on cfg_cg_force out again.
set port_buffer BUFx2_ASAP7_75t_R
set kept {}
set buffered 0
foreach term [$block getBTerms] {
    if {[$term getName] eq "clk_core" || [$term getSigType] ne "SIGNAL"} continue
    set net [$term getNet]
    set pins [$net getITerms]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 1.0}]
    set master ""
    if {[llength $pins] == 1} { set master [[[[lindex $pins 0] getInst] getMaster] getName] }
    if {[$term getIoType] eq "INPUT"} {
        if {[string match BUF* $master]} {
            lappend kept [[[lindex $pins 0] getInst] getName]
            continue
        }
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    } else {
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend kept [[[lindex $pins 0] getInst] getName]
            continue
        }
        set buffer [insert_buffer -load_pins [get_ports [$term getName]] -buffer_cell $port_buffer \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    }
    lappend kept [get_full_name $buffer]
    incr buffered
}
set_dont_touch [get_cells $kept]
puts "clock: $buffered ports buffered, [llength $kept] port cells kept"

# Keep cells off rail stretches that no strap reaches
# The core's M5 straps stop short of the first rail above the message macros' halos, so that
# ground rail runs 54 um with no via to M5. A cell there drew its current along 0.018 um of
# M1 and M2 and saw 27 mV of drop at sign-off. The rows beside a rail are therefore blocked
# wherever the rail lies over 6 um from a via, or over 3.5 um where it ends and one via alone
# feeds it, which is about the same resistance.
proc rail_feeds {block} {
    set feeds {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![string match VIA45* [$via getName]]} continue
                dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    dict map {y xs} $feeds { lsort -integer -unique $xs }
}
proc rail_ends {block} {
    set ends {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set left [$box xMin]
                set right [$box xMax]
                if {[dict exists $ends $y]} {
                    lassign [dict get $ends $y] old_left old_right
                    set left [expr {min($left, $old_left)}]
                    set right [expr {max($right, $old_right)}]
                }
                dict set ends $y [list $left $right]
            }
        }
    }
    return $ends
}
set feeds [rail_feeds $block]
set ends [rail_ends $block]
set rail_reach [expr {round(6.0 * $dbu)}]
set end_reach [expr {round(3.5 * $dbu)}]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set blocked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach rail [list [$box yMin] [$box yMax]] {
        if {![dict exists $ends $rail]} continue
        lassign [dict get $ends $rail] rail_left rail_right
        set xs [expr {[dict exists $feeds $rail] ? [dict get $feeds $rail] : {}}]
        set edges [concat $rail_left $xs $rail_right]
        foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
            set left [expr {$from + $rail_reach}]
            set right [expr {$to - $rail_reach}]
            if {$from == $rail_left} { set left $from; set right [expr {$to - $end_reach}] }
            if {$to == $rail_right} { set right $to; set left [expr {$from + $end_reach}] }
            set left [expr {max($left, [$box xMin])}]
            set right [expr {min($right, [$box xMax])}]
            if {$right <= $left} continue

            # Leave the taps and end caps out of the blockage
            set pieces [list [list $left $right]]
            if {[dict exists $fixed [$box yMin]]} {
                foreach cell [dict get $fixed [$box yMin]] {
                    lassign $cell cell_left cell_right
                    set cut {}
                    foreach piece $pieces {
                        lassign $piece piece_left piece_right
                        if {$cell_right <= $piece_left || $cell_left >= $piece_right} {
                            lappend cut $piece
                            continue
                        }
                        if {$cell_left > $piece_left} { lappend cut [list $piece_left $cell_left] }
                        if {$cell_right < $piece_right} { lappend cut [list $cell_right $piece_right] }
                    }
                    set pieces $cut
                }
            }
            foreach piece $pieces {
                odb::dbBlockage_create $block [lindex $piece 0] [$box yMin] [lindex $piece 1] [$box yMax]
            }
            incr blocked
            puts "clock: row at [format %.3f [expr {[$box yMin] / double($dbu)}]] um blocked from [format %.2f [expr {$left / double($dbu)}]] to [format %.2f [expr {$right / double($dbu)}]] um"
        }
    }
}
puts "clock: $blocked row stretches blocked"

# Spread the clock gates on a ring around the middle of their registers
# Every gated bank holds a row of check states across all 64 lanes, so each gate's registers
# centre on the same point and placement stacks the ten gates there, each with the large
# root buffer of its own tree beside it. A ring of 20 um radius keeps those buffers apart.
set gate_radius 20.0
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $gates]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach gate $gates {
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
}
set centre_x [expr {$sum_x / $sinks / $dbu}]
set centre_y [expr {$sum_y / $sinks / $dbu}]
set index 0
foreach gate $gates {
    set angle [expr {2 * acos(-1) * $index / [llength $gates]}]
    set x [expr {$centre_x + $gate_radius * cos($angle)}]
    set y [expr {$centre_y + $gate_radius * sin($angle)}]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr index
}
puts "clock: [llength $gates] clock gates on a ring of $gate_radius um around [format %.1f $centre_x] [format %.1f $centre_y] um ($sinks gated registers)"
detailed_placement

# Take the register files off the clock until the register tree stands
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set pin [$inst findITerm $name]
        lappend macro_pins $pin
        $pin disconnect
    }
}

# Build the register tree
# The builder's own leaf clusters of up to 32 registers already spread the leaf buffers over
# the lane array. Clusters of 24 within 20 um doubled the buffers, for 10% more clock power
# and no lower peak in any 10 um tile.
clock_tree_synthesis
estimate_parasitics -placement
read_constraints 1

# Find the drivers of the ungated tree
set branches {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend branches [list $inst [clock_arrival [get_pins [$inst getName]/Y]]]
        lappend queue [[$inst findITerm Y] getNet]
    }
}
lassign [register_latency slow] low register_mean high
set register_skew [expr {$high - $low}]
puts "clock: [llength $branches] ungated tree buffers, registers at [format %.1f $register_mean] ps with [format %.1f $register_skew] ps of skew at slow"

# Hang the register files on an early branch of the register tree
# The register files ask 50 ps of hold on every input. Clocked about 30 ps ahead of the
# registers that feed them at the slow corner (20 ps at the fast one), they meet it by skew,
# where a tree of their own would meet it with buffers on hundreds of inputs. The branch is
# a tap buffer beside a tree buffer, a trunk buffer above the middle of the macro row and
# one buffer beside each macro's clock pins. The tap keeps the long trunk wire off the tree,
# where it delayed a whole gated bank by 8 ps. The two clock pins of a macro load 50 fF,
# which needs a BUFx12f for a sharp edge at the slow corner. The timer picks the tree net for
# the tap: the one that brings the macros nearest the lead without delaying the registers or
# widening their skew. Each branch buffer draws 26 uW, some twenty plain cells' worth, and
# the first rows above the macros' halos hang on straps that reach the grid from above only,
# so the branch stands 3 um higher.
set branch_rise 3.0
set macro_lead 30.0
set branch_delay 100.0
set wire_delay_per_um 0.3
set trunk_trials 10
set branch_master [$db findMaster BUFx12f_ASAP7_75t_R]
set tap [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] clkbuf_macro_tap]
set tap_net [odb::dbNet_create $block clknet_macro_tap]
$tap_net setSigType CLOCK
[$tap findITerm Y] connect $tap_net
$tap setPlacementStatus PLACED
set trunk [odb::dbInst_create $block $branch_master clkbuf_macro_trunk]
set trunk_net [odb::dbNet_create $block clknet_macro_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $tap_net
[$trunk findITerm Y] connect $trunk_net
set sum_x 0.0
set top 0
set index 0
set macro_clock_pins {}
foreach {rclk wclk} $macro_pins {
    set macro [$rclk getInst]
    lassign [$rclk getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $branch_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    $rclk connect $net
    $wclk connect $net
    set y [expr {[[$macro getBBox] yMax] + round(($macro_halo + $branch_rise) * $dbu)}]
    $buffer setLocation [expr {round($pin_x)}] $y
    $buffer setPlacementStatus PLACED
    set sum_x [expr {$sum_x + $pin_x}]
    set top [expr {max($top, $y)}]
    lappend macro_clock_pins [get_pins [$macro getName]/rclk]
    incr index
}
set trunk_x [expr {$sum_x / $index}]
$trunk setLocation [expr {round($trunk_x)}] $top
$trunk setPlacementStatus PLACED

set target [expr {$register_mean - $macro_lead - $branch_delay}]
set ranked {}
foreach branch $branches {
    lassign $branch inst arrival
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $trunk_x) + abs($y - $top)) / double($dbu)}]
    lappend ranked [list [expr {abs($arrival + $wire_delay_per_um * $distance - $target)}] $inst $distance]
}
set best {}
set input [$tap findITerm A]
foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$trunk_trials - 1}]] {
    lassign $candidate rank driver distance
    $input disconnect
    $input connect [[$driver findITerm Y] getNet]
    $tap setLocation {*}[$driver getLocation]
    estimate_parasitics -placement
    lassign [register_latency slow] low mean high
    set lead [expr {$mean - [mean_arrival $macro_clock_pins]}]
    set skew [expr {$high - $low}]
    set cost [expr {abs($lead - $macro_lead) + abs($mean - $register_mean) + 2 * max(0, $skew - $register_skew)}]
    puts "clock: tap on [$driver getName], [format %.1f $distance] um away: lead [format %.1f $lead] ps, registers at [format %.1f $mean] ps with [format %.1f $skew] ps of skew"
    if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $driver]
    }
}
lassign $best cost driver
$input disconnect
$input connect [[$driver findITerm Y] getNet]
$tap setLocation {*}[$driver getLocation]
puts "clock: register files hang on [$driver getName]"

# Stand every clock buffer beside a supply strap
# A clock buffer switches every cycle, and halfway between two straps its current runs 5 um
# along the rails. At sign-off every spot over 3.8 mV of drop (0.6%) in the core held a clock
# buffer, so each one moves to the nearest free place over a strap's via stack, in its own
# row or up to three rows away, and stays there while the other cells make room.
set feeds [rail_feeds $block]
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
proc free_place {x0 y0 x1 y1} {
    foreach box $::blockages {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 0 }
    }
    foreach taken $::taken {
        lassign $taken tx0 ty0 tx1 ty1
        if {$x0 < $tx1 && $x1 > $tx0 && $y0 < $ty1 && $y1 > $ty0} { return 0 }
    }
    return 1
}
set taken {}
set clock_buffers {}
foreach inst [$block getInsts] {
    set out [$inst findITerm Y]
    if {$out eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [$out getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clock_buffers $inst }
}
set moved 0
set unplaced 0
set row_floors [lsort -integer [dict keys $rows]]
foreach inst $clock_buffers {
    lassign [$inst getLocation] x y
    set floor [lindex $row_floors 0]
    foreach row_y $row_floors {
        if {abs($row_y - $y) < abs($floor - $y)} { set floor $row_y }
    }
    set y $floor
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach step {0 1 -1 2 -2 3 -3} {
        set row_y [expr {$y + $step * $row_height}]
        if {![dict exists $rows $row_y] || ![dict exists $feeds $row_y]} continue
        foreach row [dict get $rows $row_y] {
            set box [$row getBBox]
            lassign [$row getOrigin] origin_x origin_y
            foreach feed [dict get $feeds $row_y] {
                set left [expr {$origin_x + round(double($feed - $width / 2 - $origin_x) / $site_width) * $site_width}]
                if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
                set cost [expr {abs($left - $x) + abs($row_y - $y)}]
                if {$best ne {} && $cost >= [lindex $best 0]} continue
                if {![free_place $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]]} continue
                set best [list $cost $left $row_y]
            }
        }
    }
    if {$best eq {}} {
        incr unplaced
        continue
    }
    lassign $best cost left row_y
    lappend taken [list $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr moved
}
puts "clock: [llength $clock_buffers] clock buffers, $moved beside a strap, $unplaced left where they stood"
global_connect
detailed_placement
foreach inst $clock_buffers {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
estimate_parasitics -placement
read_constraints 1

# Report the tree
report_cts
foreach corner {slow fast} {
    lassign [register_latency $corner] low mean high
    puts "clock: $corner registers' latency [format %.1f $low] to [format %.1f $high] ps, mean [format %.1f $mean] ps, skew [format %.1f [expr {$high - $low}]] ps"
    foreach pin $macro_clock_pins {
        set lead [expr {$mean - [clock_arrival $pin $corner]}]
        puts "clock: $corner [get_full_name $pin] [format %.1f $lead] ps ahead of the registers' mean"
    }
}
report_corner_slack "clock before repair"

# Repair setup, then hold, with both corners loaded
# Thousands of scan paths (QN straight into the next SI) meet hold at the fast corner with a
# few ps to spare, and a margin of 10 ps padded every one of them with buffers. The margin
# here is 4 ps, and the repair on the global routes decides the rest.
set setup_margin 10
set hold_margin 4
set port_hold_margin 10
tighten_port_hold $port_hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Count the hold buffers, and those that feed a register file
set known [dict create]
foreach name $before { dict set known $name 1 }
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} { lappend added $inst }
}
set at_macros 0
foreach inst $added {
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {![$term isOutputSignal] && [[[$term getInst] getMaster] isBlock]} {
            incr at_macros
            break
        }
    }
}
puts "clock: hold repair added [llength $added] cells, $at_macros of them on register file inputs"

# Report the repaired design
estimate_parasitics -placement
report_design_area
report_corner_slack "clock after repair"
foreach corner {slow fast} {
    lassign [register_latency $corner] low mean high
    puts "clock: $corner registers' latency after repair [format %.1f $low] to [format %.1f $high] ps, skew [format %.1f [expr {$high - $low}]] ps"
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/clock.odb
