# Scan twins of plain flops

# Return the master of the mux-D scan flop that replaces a plain flop of this master, or
# NULL. SDFH and SDFL store the complement of the selected input, as DFFHQN and DFFLQN do,
# so the twin keeps the polarity of QN.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
        return NULL
    }
    return [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
}

# Return the net of an input port, making one if the port has none
proc scan_port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Swap every plain flop of the block for its scan twin
# Blocks (partitions, register files) keep their own scan. The instance keeps its name
# and its D, CLK and QN nets. Both cells store the complement of the selected input, so
# QN carries the same value as before. SE goes to scan_en. SI takes the flop's own QN
# until the chains are stitched after the first placement, so that no input floats.
proc swap_scan_flops {block enable} {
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
}

# Hold every clock gate's test enable on scan_mode
proc hold_gates_on_test_mode {block test_mode} {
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
}
