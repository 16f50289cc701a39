# ldpc_slice clock tree

set stage_input $::env(BUILD_DIR)/placed.odb
source flow/ldpc_slice/corners.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
read_constraints 0

# Buffer every port at its pin
# buffer_ports leaves out the inputs under case analysis, so scan_mode gets its buffer by hand.
buffer_ports -inputs -outputs
set scan_mode_net [[$block findBTerm scan_mode] getNet]
insert_buffer -net [get_nets [$scan_mode_net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_mode_buffer -net_name scan_mode_buffered
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Read each partition view's clock latency, in ps
# The view gives the earliest and the latest register behind the clock pin, each as a table over
# the pin's slew. The first entry is for a sharp edge, which the top's tree delivers.
proc view_latency {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set latency {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.eE+]+)} $side]
        if {![regexp $pattern $text -> value]} {
            error "clock: no $side clock tree latency in $file"
        }
        lappend latency $value
    }
    return $latency
}
set window_latency {}
foreach {corner file} [list slow $::env(WINDOW_LIB) fast $::env(WINDOW_FAST_LIB)] {
    dict set window_latency $corner [view_latency $file]
    puts "clock: partition view latency [join [dict get $window_latency $corner] { to }] ps at $corner"
}

# Take the register files off the clock until the register tree stands
# The tree builder would put them on one macro tree with the partitions, clocked far from the
# registers that feed them.
set ram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach name {rclk wclk} {
        set pin [$inst findITerm $name]
        lappend ram_pins $pin
        $pin disconnect
    }
}
puts "clock: [expr {[llength $ram_pins] / 2}] register files off the clock"

# Build the trees
# The partitions' clock pins are sinks with their views' latency, so the builder clocks them that
# much ahead of the top's registers. The skew bound keeps the port registers near the mean, which
# the port budgets count from.
set clock_skew 40
set_cts_config -sink_clustering_max_diameter 30 -sink_clustering_size 24
clock_tree_synthesis -max_skew $clock_skew
estimate_parasitics -placement
read_constraints 1

# Find the tree cells of clk_core and the slow-corner arrival at each
# The tree may hold inverter pairs. Only cells whose output rises with the clock can drive a
# register file, so an output without a rising arrival is walked through but not kept.
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
set branches {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        if {![catch {slow_arrival [get_pins [$inst getName]/Y]} arrival]} {
            lappend branches [list $inst $arrival]
        }
        lappend queue [[$inst findITerm Y] getNet]
    }
}
set register_mean [mean_clock_arrival clk_core slow]
puts "clock: [llength $branches] clk_core tree cells, registers' mean arrival [format %.1f $register_mean] ps at slow"

# Hang each register file on a branch of the register tree ahead of its registers
# A register file asks 50 ps of hold on every input. Clocked this much ahead of the registers
# that feed it, it meets that by skew instead of by buffers on its 150 inputs. Its own buffer
# stands at its clock pins, and its driver is the tree buffer within reach whose arrival comes
# closest to that lead.
set ram_lead 50.0
set ram_reach 100.0
set ram_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set target [expr {$register_mean - $ram_lead}]

proc pick_branch {pin_x pin_y target} {
    set best {}
    foreach branch $::branches {
        lassign $branch inst arrival
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
        set cost [expr {abs($arrival - $target) + ($distance > $::ram_reach ? 1000 : 0)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $inst $arrival $distance]
        }
    }
    return [lrange $best 1 end]
}

# Guess the buffer and its wires at 40 ps for the first choice
set ram_buffers {}
set hung 0
foreach {rclk wclk} $ram_pins {
    set ram [$rclk getInst]
    lassign [$rclk getAvgXY] found pin_x pin_y
    lassign [pick_branch $pin_x $pin_y [expr {$target - 40.0}]] driver arrival distance
    set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$hung]
    set net [odb::dbNet_create $block clknet_ram_$hung]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    $rclk connect $net
    $wclk connect $net

    # Stand the buffer just outside the halo on the pin edge
    set box [$ram getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {[$box xMin] - $halo - [$ram_buffer getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $x [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend ram_buffers [list $buffer $rclk $driver]
    incr hung
}
global_connect
detailed_placement
estimate_parasitics -placement
read_constraints 1

# Choose again, twice, with each buffer's own delay from its driver to the register file
for {set round 1} {$round <= 2} {incr round} {
    set moved {}
    foreach entry $ram_buffers {
        lassign $entry buffer rclk driver
        set ram_name "[[$rclk getInst] getName]/rclk"
        set delay [expr {[slow_arrival [get_pins $ram_name]] - [slow_arrival [get_pins [$driver getName]/Y]]}]
        lassign [$rclk getAvgXY] found pin_x pin_y
        lassign [pick_branch $pin_x $pin_y [expr {$target - $delay}]] driver arrival distance
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$driver findITerm Y] getNet]
        lappend moved [list $buffer $rclk $driver]
        puts [format "clock: round %d, %s from %s (%.1f ps, %.1f um away, %.1f ps on to the register file)" \
            $round [[$rclk getInst] getName] [$driver getName] $arrival $distance $delay]
    }
    set ram_buffers $moved
    estimate_parasitics -placement
    read_constraints 1
}

# Report the tree against the partitions
# A partition's sinks see its pin's arrival plus the view's latency. The earliest are its own
# register files, which hang ahead of its registers, so the latest stands for the registers.
report_cts
foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -scenes $corner
    report_clock_skew -include_internal_latency -scenes $corner
    set mean [mean_clock_arrival clk_core $corner]
    puts "clock: $corner registers' mean arrival [format %.1f $mean] ps"
    foreach name {u_window_xi u_window_xq u_window_yi u_window_yq} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name/clk_core]]
        regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        set pin [expr {($early + $late) / 2}]
        lassign [dict get $window_latency $corner] first last
        puts [format "clock: %s %s pin %.1f ps, its sinks %.1f to %.1f ps, the latest %+.1f ps from the top's mean" \
            $corner $name $pin [expr {$pin + $first}] [expr {$pin + $last}] [expr {$pin + $last - $mean}]]
    }
}
foreach pin $ram_pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $name]]
        regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        puts "clock: $corner $name $early to $late ps"
    }
}
report_corner_slack "clock before repair"

# Repair setup, then hold, with both corners loaded
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Count the hold buffers, and those that feed a register file or a partition
set known [dict create]
foreach name $before { dict set known $name 1 }
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} { lappend added $inst }
}
set at_rams 0
set at_windows 0
foreach inst $added {
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[$master getName] eq "fakeregfile_128x64"} {
            incr at_rams
            break
        }
        if {[$master getName] eq "ldpc_window"} {
            incr at_windows
            break
        }
    }
}
puts "clock: hold repair added [llength $added] cells, $at_rams on register file inputs, $at_windows on partition inputs"

# Report the repaired design
estimate_parasitics -placement
report_design_area
report_corner_slack "clock after repair"
foreach corner {slow fast} {
    report_clock_skew -include_internal_latency -scenes $corner
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/clock.odb
