# ldpc_window hold repair after root spreading

set stage_input $::env(ECO_START)
source flow/ldpc_window/corners.tcl
source eco/common/supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_shapes {}

# Read sign-off's parasitics of the spread layout
# Hold is mended on the figures that sign-off will judge, so the round reads sign-off's
# extraction of the spread layout and not its own.
read_spef -corner slow $::env(ECO_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_SPEF)/FF.spef
read_constraints 1
report_corner_slack "eco hold start"

# Mend each failing hold end with a buffer in front of it
# Each end under the margin at either corner gets one BUFx2 a round, placed at its pin, until
# every end has the margin. The margin covers the new buffers' own wires. The timer's own
# repair buffers the drivers and their other loads too, and took 748 buffers for 52 such
# ends on an earlier layout.
set hold_margin 0.5
set hold_buffer BUFx2_ASAP7_75t_R
set rounds 3
remove_fillers
global_route -start_incremental
proc failing_ends {margin} {
    set failing {}
    foreach corner {fast slow} {
        with_output_to_variable ends {report_checks -path_delay min -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin -format end}
        foreach line [split $ends \n] {
            if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} { dict set failing $pin 1 }
        }
    }
    return [dict keys $failing]
}
set changed {}
set nets {}
set index 0

# Recover the setup that the new wires took
# The rerouted nets of the rail feeds and the roots took 1.3 ps from the slowest lane paths
# at the slow corner in a trial. Cells on the paths under the margin get a larger size, and
# no buffer is added, so that the ECOs add only hold buffers.
set setup_margin 53.5
set masters {}
foreach inst [$block getInsts] { dict set masters $inst [[$inst getMaster] getName] }
repair_timing -setup -setup_margin $setup_margin -sequence size -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_remap
set resized 0
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] eq [[$inst getMaster] getName]} continue
    puts "eco:   [$inst getName] [dict get $masters $inst] to [[$inst getMaster] getName]"
    lappend changed $inst
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
    }
    incr resized
}
puts "eco: $resized cells resized for setup"
report_corner_slack "eco setup sized"
for {set round 1} {$round <= $rounds} {incr round} {
    set failing [failing_ends $hold_margin]
    puts "eco: round $round, [llength $failing] ends under $hold_margin ps of hold"
    if {![llength $failing]} break
    foreach pin $failing {
        set term [$block findITerm [string map {\\ {}} $pin]]
        if {$term eq "NULL"} { set term [$block findITerm $pin] }
        if {$term eq "NULL"} { error "eco: no pin $pin in the database" }
        dict set nets [$term getNet] 1
        lassign [$term getAvgXY] found x y
        set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_buffer \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_eco_$index -net_name hold_eco_net_$index]
        set inst [$block findInst [get_full_name $buffer]]
        lappend changed $inst
        foreach other [$inst getITerms] {
            set net [$other getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
        }
        incr index
    }
}
set left [failing_ends $hold_margin]
if {[llength $left]} { error "eco: [llength $left] ends still under $hold_margin ps of hold after $rounds rounds" }
set added [expr {[llength $changed] - $resized}]
puts "eco: $added hold buffers added"
report_corner_slack "eco hold buffered"
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} { error "eco: the hold buffers broke setup at the slow corner" }

# Legalise the new and resized cells alone
legalise_alone $block $changed
check_placement -verbose

# Route the nets of every added cell again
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

# Fill the rows and write the layout
write_eco_layout $build

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints 1
report_corner_slack "eco root hold"

# Fail on any marker that the ECO made
set markers [router_markers $build/route_drc.rpt [dict keys $nets] [expr {round(0.1 * $dbu)}]]
puts "eco: $markers router markers of the ECO"
if {$markers} { error "eco: the router left $markers markers of the ECO in $build/route_drc.rpt" }
