# ldpc_window hold repair after clock spreading

set stage_input $::env(ECO_START)
source flow/ldpc_window/corners.tcl
source eco/common/supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_shapes {}

# Read sign-off's parasitics of the spread layout
# The flow's own extraction read the fast corner's hold 7 ps better than sign-off on the
# paths between check-state banks, which the moved root buffers had shifted, so the ECO
# works from sign-off's extraction.
read_spef -corner slow $::env(ECO_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_SPEF)/FF.spef
read_constraints 1
report_corner_slack "eco hold start"

# Mend each failing hold end with one buffer in front of it
# Every failing end is a scan input between check-state banks, short of hold by at most
# 6 ps at the fast corner. The timer's own repair took 748 buffers for these 52 ends, even
# with no margin, so each end gets one BUFx2 (about 10 ps at the fast corner) instead.
set hold_margin 1.0
set hold_buffer BUFx2_ASAP7_75t_R
remove_fillers
global_route -start_incremental
with_output_to_variable ends {report_checks -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin -format end}
set failing {}
foreach line [split $ends \n] {
    if {[regexp {^(\S+/SI)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} { lappend failing $pin }
}
set violated [regexp -all {VIOLATED} $ends]
set scan_violated 0
foreach line [split $ends \n] {
    if {[regexp {^\S+/SI\s.*VIOLATED} $line]} { incr scan_violated }
}
puts "eco: [llength $failing] scan inputs under $hold_margin ps of hold at the fast corner"
if {$violated != $scan_violated} { error "eco: [expr {$violated - $scan_violated}] failing hold ends are not scan inputs" }
set changed {}
set nets {}
set index 0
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
set added [llength $changed]
puts "eco: $added hold buffers added"

# Legalise the new cells alone
set statuses {}
set free {}
foreach inst $changed { dict set free $inst 1 }
foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {![$inst isFixed] && ![dict exists $free $inst]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    if {[dict exists $statuses $inst]} { $inst setPlacementStatus [dict get $statuses $inst] } else { $inst setPlacementStatus PLACED }
}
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
report_corner_slack "eco clock hold"

# Fail on any marker that the ECO made
set markers [router_markers $build/route_drc.rpt [dict keys $nets] [expr {round(0.1 * $dbu)}]]
puts "eco: $markers router markers of the ECO"
if {$markers} { error "eco: the router left $markers markers of the ECO in $build/route_drc.rpt" }
