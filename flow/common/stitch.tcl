# Scan chain stitching by location

# Link the scan flops into chains between the ports scan_in[first .. first+count-1] and
# scan_out[...]. The flops are cut into vertical bands of equal count, one band a chain,
# and each band runs along its west half and back along its east half, so that both ends
# of a chain lie at the edge of the band that is nearer the chain's pins. Flops that match
# the pattern synchroniser are placed right ahead of the flop that their QN feeds, so that
# a first stage feeds nothing but its second stage and never ends a chain. Falling-edge
# flops go last in a chain. The order is written to the file chains, one line a flop, with
# the chain's port number.
proc stitch_chains {first count synchroniser chains} {
    set block [ord::get_db_block]
    set handle [open $chains w]
    set total [stitch_group $block [stitch_flops $block] $first $count $synchroniser $handle]
    close $handle
    puts "stitch: $total scan flops in $count chains"
}

# Link each clock domain's scan flops into chains of its own
# The plan lists, for each domain, its clock port, its first chain port and its chain count.
# No chain changes clock, so no chain needs a lockup latch.
proc stitch_domains {plan synchroniser chains} {
    set block [ord::get_db_block]
    set domains {}
    foreach entry [stitch_flops $block] {
        dict lappend domains [stitch_clock_root [lindex $entry 2]] $entry
    }

    set handle [open $chains w]
    set total 0
    set chain_total 0
    foreach {clock first count} $plan {
        if {![dict exists $domains $clock]} {
            close $handle
            error "stitch: no scan flop on $clock"
        }
        set flops [dict get $domains $clock]
        dict unset domains $clock
        puts "stitch: [llength $flops] scan flops on $clock"
        incr total [stitch_group $block $flops $first $count $synchroniser $handle]
        incr chain_total $count
    }
    close $handle

    # Refuse flops that no chain of the plan takes
    dict for {clock flops} $domains {
        set name [expr {$clock eq "" ? "no clock port" : $clock}]
        error "stitch: [llength $flops] scan flops on $name, which the plan leaves out, such as [[lindex $flops 0 2] getName]"
    }
    puts "stitch: $total scan flops in $chain_total chains"
}

# Collect the scan flops with their places
proc stitch_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    return $flops
}

# Stitch a set of flops into count chains from port first on, and return their number
proc stitch_group {block entries first count synchroniser handle} {

    # Split off the falling-edge flops
    set flops {}
    set falling {}
    foreach entry $entries {
        if {[string match SDFL* [[[lindex $entry 2] getMaster] getName]]} {
            lappend falling $entry
        } else {
            lappend flops $entry
        }
    }

    # Tie each synchroniser's first stage to the flop that it feeds
    # The second stage may take the first through an inverter, so buffers and inverters are followed.
    set follower {}
    foreach entry $flops {
        set inst [lindex $entry 2]
        if {![string match $synchroniser [$inst getName]]} continue
        set next [stitch_fed_flops [[$inst findITerm QN] getNet] 0]
        if {[llength $next] != 1} {
            error "stitch: synchroniser stage [$inst getName] feeds [llength $next] flops"
        }
        dict set follower [lindex $next 0] $inst
    }
    set leaders [dict values $follower]
    set rest {}
    foreach entry $flops {
        if {[lindex $entry 2] ni $leaders} { lappend rest $entry }
    }
    set flops $rest

    # Cut the flops into bands of equal count and snake through each
    # A flop with a first stage ahead of it counts twice, so that synchronisers do not unbalance the chains.
    set total [expr {[llength $flops] + [llength $leaders] + [llength $falling]}]
    set flops [lsort -real -index 0 $flops]
    set per_band [expr {double([llength $flops] + [llength $leaders]) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set bands($chain) {}
    }
    set weight 0
    set chain 0
    foreach entry $flops {
        while {$chain < $count - 1 && $weight >= round(($chain + 1) * $per_band)} {
            incr chain
        }
        lappend bands($chain) $entry
        incr weight [expr {[dict exists $follower [lindex $entry 2]] ? 2 : 1}]
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set port [expr {$first + $chain}]
        set band $bands($chain)
        set half [expr {[llength $band] / 2}]

        # Start and end at the side of the band that faces the pins
        set middle 0.0
        foreach entry $band {
            set middle [expr {$middle + [lindex $entry 1]}]
        }
        set middle [expr {[llength $band] ? $middle / [llength $band] : 0.0}]
        if {[stitch_pin_y $block "scan_in\[$port\]"] >= $middle} {
            set outward -decreasing
            set inward -increasing
        } else {
            set outward -increasing
            set inward -decreasing
        }
        set west [lsort -real $outward -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set east [lsort -real $inward -index 1 [lrange $band $half end]]
        set order {}
        foreach entry [concat $west $east] {
            set inst [lindex $entry 2]
            if {[dict exists $follower $inst]} {
                lappend order [dict get $follower $inst]
            }
            lappend order $inst
        }
        # Spread the falling-edge flops over the chain ends
        set share [expr {double([llength $falling]) / $count}]
        foreach entry [lrange $falling [expr {int(round($chain * $share))}] [expr {int(round(($chain + 1) * $share)) - 1}]] {
            lappend order [lindex $entry 2]
        }

        # Wire the chain from its input port to its output port
        set previous [stitch_port_net $block "scan_in\[$port\]"]
        foreach inst $order {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $handle "$port [$inst getName]"
        }
        stitch_output $block "scan_out\[$port\]" $previous
        puts "stitch: chain $port from scan_in\[$port\] to scan_out\[$port\]: [llength $order] flops"
    }
    return $total
}

# Find the flops whose D a net feeds, through buffers and inverters
proc stitch_fed_flops {net depth} {
    set flops {}
    if {$net eq "NULL" || $depth > 8} {
        return $flops
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            if {[[$term getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend flops {*}[stitch_fed_flops [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $flops
}

# Name the clock port that reaches a flop, through clock gates, buffers and inverters
proc stitch_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Return the height of a port's first pin, or the die's top if it has none
proc stitch_pin_y {block name} {
    set term [$block findBTerm $name]
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                return [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
        }
    }
    return [[$block getDieArea] yMax]
}

# Find or make the net of an input port
proc stitch_port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {\[ _ \] _} $name]]
        $term connect $net
    }
    return $net
}

# Drive an output port from a chain's last QN, removing the tie cell that held it low
proc stitch_output {block name net} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "stitch: no port $name"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        set driver NULL
        set loads [llength [$old getBTerms]]
        foreach pin [$old getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old
        }
    }
    $term connect $net
}
