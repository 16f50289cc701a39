# ldpc_window routing

set stage_input $::env(BUILD_DIR)/clock.odb
source flow/ldpc_window/corners.tcl

set block [ord::get_db_block]
estimate_parasitics -placement
read_constraints 1

# Keep M5 off the register files' pin columns
# A register file's pins are 24 nm squares on M4 along its west edge, 0.144 um apart, with
# an M5 track right above them. Entered from above, their stacked vias shorted each other
# (about 1,000 router markers at the message macros), so every pin is entered on M4 from
# its channel instead.
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - round(0.03 * $dbu)}] [$box yMin] \
        [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]
}

# Route globally on M2 to M6
# Every layer keeps a fifth of its tracks for the detailed router. With the platform's
# quarter, seven gcell edges in the middle of the die ended one track over that reserve,
# and the detailed router closed with either. An overflow stops the stage here.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.20
global_route -congestion_iterations 30 -congestion_report_file $build/congestion.rpt

# Repair timing on the global routes, with both corners loaded
# The clock stage kept 4 ps of hold in hand. Here a margin just under zero mends the ends
# that miss and pads none of those that meet narrowly, which had cost 700 buffers for two
# failing ends.
set setup_margin 5
set hold_margin -0.1
set port_hold_margin 10
estimate_parasitics -global_routing
report_corner_slack "route before repair"
tighten_port_hold $port_hold_margin
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Legalise the repaired cells and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corner_slack "route after repair"

# Repair antennas
# The platform's LEF has no antenna rules, so this finds nothing today and costs nothing.
repair_antennas
check_antennas

# Fill the rows
# Spacers alone fill the gaps, each in the threshold flavour of its neighbours. Decap cells
# would add leakage to the static drop and do nothing for it.
set fillers {}
foreach vt $::env(VT) {
    set flavour [string map {VT ""} $vt]
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route in detail on M2 to M6, with M1 for pin access
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/route_drc.rpt -verbose 1

# Report the routed design
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
}
report_design_area
puts "route: [llength [$block getInsts]] instances, signal wire [format %.0f [expr {$length / double([$block getDbUnitsPerMicron])}]] um"

write_db $build/routed.odb
write_def $build/routed.def
