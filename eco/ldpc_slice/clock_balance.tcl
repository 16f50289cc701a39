# ldpc_slice clock balance between the top and its partitions

set stage_input $::env(ECO_START)
source flow/ldpc_slice/corners.tcl
source eco/common/supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_shapes {}
set rules $platform/rcx_patterns.rules
set windows {u_window_xi u_window_xq u_window_yi u_window_yq}

# Read the partition view's latest register latency at the slow corner, in ps
# The rebuilt top clocked the partitions' latest registers 122 ps after its own earliest in
# its first sign-off run, against a limit of 100 ps. Its tree had put each partition's clock
# pin where the view's earliest sink, a register file, met the top's mean arrival, which left
# the partitions' latest registers 63 to 82 ps after that mean.
set handle [open $::env(WINDOW_LIB)]
set text [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.eE+]+)} $text -> view_latest]} {
    error "eco: no max clock tree latency in $::env(WINDOW_LIB)"
}
puts "eco: partition view's latest register [format %.1f $view_latest] ps after its clock pin"

# Measure the top's registers and the partitions' latest registers
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc top_registers {} {
    set low 1e9
    set high -1e9
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set arrival [slow_arrival $pin]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    list $low $high
}
proc partition_latest {name} {
    expr {[slow_arrival [get_pins $name/clk_core]] + $::view_latest}
}
proc report_balance {stage} {
    lassign [top_registers] low high
    set latest $high
    foreach name $::windows {
        set pin [partition_latest $name]
        set latest [expr {max($latest, $pin)}]
        puts [format "%s: %s latest register %.1f ps" $stage $name $pin]
    }
    puts [format "%s: top registers %.1f to %.1f ps, spread with the partitions' latest %.1f ps" $stage $low $high [expr {$latest - $low}]]
    return [list $low $high]
}
extract_parasitics -ext_model_file $rules -for_timing
read_constraints 1
lassign [report_balance "eco start"] top_low top_high
report_corner_slack "eco start"

# Find each partition's last clock buffer and the top's own tree root
# The top's registers and register files all hang below one buffer, and no partition does.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { incr count }
    }
    return $count
}
proc chain_above {term} {
    set chain {}
    set net [$term getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}
set partition_buffers {}
foreach name $windows {
    foreach inst [chain_above [[$block findInst $name] findITerm clk_core]] { dict set partition_buffers $inst 1 }
}
set top_root {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    foreach buffer [chain_above [$inst findITerm [get_property $pin lib_pin_name]]] {
        if {[dict exists $partition_buffers $buffer]} break
        set root $buffer
    }
    if {$top_root eq {}} { set top_root $root }
    if {$root ne $top_root} { error "eco: the top's registers hang below [$top_root getName] and [$root getName]" }
}
puts "eco: the top's tree root is [$top_root getName]"

# Route the touched clock nets again and time the layout on its own extraction
proc route_clock_nets {names} {
    set rerouted {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted $net
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -output_drc $::build/route_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::rules -for_timing
    read_constraints 1
    foreach net $rerouted { lappend ::rerouted [$net getName] }
}
set rerouted {}
set removed {}
set added {}

# Bring the late partitions to the earliest one
# The tree builder ended each partition's clock at a chain of buffers there only to delay
# it, and the partitions' latest registers lay 26 ps apart. A partition more than the
# tolerance later than the earliest one has the input of the buffer at its pin moved one
# level up its own chain, and the buffer left without a load is removed. The buffer at the
# pin stays, since it drives the long wire to the pin.
set tolerance 10.0
set earliest 1e9
foreach name $windows { set earliest [expr {min($earliest, [partition_latest $name])}] }
remove_fillers
global_route -start_incremental
set touched {}
foreach name $windows {
    if {[partition_latest $name] - $earliest <= $tolerance} continue
    set chain [chain_above [[$block findInst $name] findITerm clk_core]]
    if {[llength $chain] < 3} continue
    lassign $chain last skipped
    set parent [[$skipped findITerm A] getNet]
    set driver [[$parent getFirstOutput] getInst]
    if {![dict exists $partition_buffers $driver]} continue
    set term [$last findITerm A]
    set old [$term getNet]
    $term disconnect
    $term connect $parent
    dict set touched [$parent getName] 1
    if {[loads $old] == 0} {
        lappend removed "[$skipped getName] ([[$skipped getMaster] getName])"
        odb::dbInst_destroy $skipped
        odb::dbNet_destroy $old
    }
    puts "eco: $name buffer [$last getName] now fed from [$parent getName]"
}
route_clock_nets [dict keys $touched]
lassign [report_balance "eco partitions"] top_low top_high

# Find the registers on the demapper and outer-decoder ports
# A register is on a port path when its data pin is reached from a dm_ input, or its output
# reaches an od_ output, through logic alone.
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match dm_* $name] && ![string match od_* $name]} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set seen {}
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach term [$net getITerms] {
                if {[$term isOutputSignal] == $forward} continue
                set inst [$term getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set found [$inst getName] 1
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                foreach other [$inst getITerms] {
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend queue [$other getNet] }
                }
            }
        }
    }
    dict keys $found
}
proc report_ports {stage} {
    set mean [mean_clock_arrival clk_core slow]
    set late {}
    set worst 0.0
    foreach name $::ports {
        set offset [expr {[slow_arrival [get_pins $name/CLK]] - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        if {$offset > $::port_target} { lappend late $name }
    }
    puts [format "%s: %d port registers, worst %.1f ps from the mean %.1f ps, %d later than %.1f ps" \
        $stage [llength $::ports] $worst $mean [llength $late] $::port_target]
    return $late
}

# Size up the slowest buffer on the late port registers' branch
# Sign-off holds every register on a port path within 5% of the period of the registers' mean
# arrival, from which the port budgets count. The rebuilt top clocked the framers' port
# registers of lanes 2 and 3, at the north end of the west arm, 44 to 50 ps after the mean,
# behind a BUFx3 that drives the branch's BUFx24. For each port register later than 3% of
# the period, the buffer with the longest stage on its chain, among those weaker than BUFx12
# whose registers all lie more than half that after the mean, becomes a BUFx12f in place.
# A buffer that also clocks registers near the mean is left alone, since sizing it would move
# the mean with the branch.
proc earliest_below {buffer} {
    set earliest 1e9
    set queue [list [[$buffer findITerm Y] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
                set earliest [expr {min($earliest, [slow_arrival [get_pins [$inst getName]/CLK]])}]
            }
        }
    }
    return $earliest
}
set ports [port_registers]
set port_target [expr {0.03 * [get_property [get_clocks clk_core] period]}]
set late [report_ports "eco ports start"]
set branch_floor [expr {[mean_clock_arrival clk_core slow] + $port_target / 2}]
set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
global_route -start_incremental
set touched {}
set sized {}
foreach name $late {
    set slowest {}
    foreach buffer [lrange [chain_above [[$block findInst $name] findITerm CLK]] 1 end] {
        if {$buffer eq $top_root || [dict exists $partition_buffers $buffer]} break
        if {![regexp {^BUFx([0-9]+)} [[$buffer getMaster] getName] -> drive] || $drive >= 12} continue
        if {[earliest_below $buffer] < $branch_floor} break
        set input [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
        set stage [expr {[slow_arrival [get_pins [$buffer getName]/Y]] - [slow_arrival [get_pins [$input getName]/Y]]}]
        if {$slowest eq {} || $stage > [lindex $slowest 1]} { set slowest [list $buffer $stage] }
    }
    if {$slowest eq {}} continue
    lassign $slowest buffer stage
    if {[dict exists $sized [$buffer getName]]} continue
    dict set sized [$buffer getName] 1
    puts [format "eco: %s (%s, %.1f ps stage) sized up to %s for port register %s" [$buffer getName] \
        [[$buffer getMaster] getName] $stage [$strong_buffer getName] $name]
    $buffer swapMaster $strong_buffer
    legalise_alone $block [list $buffer]
    foreach term [$buffer getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
route_clock_nets [dict keys $touched]
report_ports "eco ports"
lassign [report_balance "eco ports"] top_low top_high

# Delay the top's tree root until the top's latest register meets the partitions' latest
# Each delay buffer goes in front of the root, so every register and register file of the
# top moves by the same amount and the top's own paths keep their skew. The partitions'
# registers spread less than the top's, so with both latest ends level every register of
# both levels lies within the top's own spread and the partitions' difference. The round
# stops once the top's latest comes within 5 ps of the partitions' latest, and after at
# most five buffers.
set delay_buffer BUFx4f_ASAP7_75t_R
proc partitions_latest {} {
    set latest -1e9
    foreach name $::windows { set latest [expr {max($latest, [partition_latest $name])}] }
    return $latest
}
set index 0
while {$index < 5 && $top_high < [partitions_latest] - 5.0} {
    global_route -start_incremental
    lassign [[$top_root findITerm A] getAvgXY] found x y
    set buffer [insert_buffer -load_pins [get_pins [$top_root getName]/A] -buffer_cell $delay_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_balance_$index -net_name clock_balance_net_$index]
    set inst [$block findInst [get_full_name $buffer]]
    lappend added [$inst getName]
    legalise_alone $block [list $inst]
    set names [list clock_balance_net_$index]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
    }
    route_clock_nets [lsort -unique $names]
    lassign [report_balance "eco delay $index"] top_low top_high
    incr index
}
puts "eco: [llength $removed] clock buffers removed: [join $removed {, }]"
puts "eco: [llength $added] delay buffers added in front of [$top_root getName]: [join $added {, }]"
set rerouted [lsort -unique $rerouted]
set fd [open $build/rerouted.txt w]
foreach name $rerouted { puts $fd $name }
close $fd
puts "eco: [llength $rerouted] clock nets routed again"

# Fill the rows and write the layout
write_eco_layout $build

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rules -for_timing
read_constraints 1
report_balance "eco clock balance"
report_ports "eco clock balance"
report_corner_slack "eco clock balance"

# Fail on any marker that the ECO made
set nets {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend nets $net }
}
set markers [router_markers $build/route_drc.rpt $nets [expr {round(0.1 * $dbu)}]]
puts "eco: $markers router markers of the ECO"
if {$markers} { error "eco: the router left $markers markers of the ECO in $build/route_drc.rpt" }
