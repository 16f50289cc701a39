# ldpc_slice scan flop swap

set stage_input $::env(BUILD_DIR)/grid.odb
source flow/ldpc_slice/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]

# Find the net of an input port
proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}
set enable [port_net scan_en]
set test_mode [port_net scan_mode]

# Swap the top's own flops for their scan twins
# The partitions and register files are blocks and keep their own scan. A swapped flop
# keeps its name and its D, CLK and QN nets, and QN keeps its polarity. SI takes the
# flop's own QN until the chains are stitched after the first placement.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
        if {![string match SDF* [$master getName]]} {
            lappend missing "[$inst getName] ([$master getName])"
        }
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setLocation {*}$location
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_QN]
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
if {[llength $missing]} {
    error "scan: [llength $missing] flops have no scan twin: [lrange $missing 0 9]"
}

# Hold every clock gate's test enable on scan_mode
set gates 0
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $test_mode} {
        $pin disconnect
        $pin connect $test_mode
        incr rewired
    }
}
puts "scan: $gates clock gates, $rewired test enables moved to scan_mode"

# Check that each partition takes both test controls
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_window"} continue
    foreach {pin net} [list scan_en $enable scan_mode $test_mode] {
        if {[[$inst findITerm $pin] getNet] ne $net} {
            error "scan: [$inst getName]/$pin is not on the port $pin"
        }
    }
}

global_connect
write_db $build/scan.odb
