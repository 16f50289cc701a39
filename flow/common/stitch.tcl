# Scan chain stitching by location

# Link the scan flops into chains between the ports scan_in[first .. first+count-1] and
# scan_out[...]. The flops are cut into vertical bands of equal count, one band a chain,
# and each band runs down its west half and back up its east half, so that both ends of a
# chain lie at the north edge next to the pins. Flops that match the pattern synchroniser
# are placed right ahead of the flop that their QN feeds, so that a first stage feeds
# nothing but its second stage and never ends a chain. Falling-edge flops go last in a
# chain. The order is written to the file chains, one line a flop.
proc stitch_chains {first count synchroniser chains} {
    set block [ord::get_db_block]

    # Collect the scan flops with their places
    set flops {}
    set falling {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master]} continue
        lassign [$inst getLocation] x y
        if {[string match SDFL* $master]} {
            lappend falling [list $x $y $inst]
        } else {
            lappend flops [list $x $y $inst]
        }
    }

    # Tie each synchroniser's first stage to the flop that it feeds
    set follower {}
    foreach entry $flops {
        set inst [lindex $entry 2]
        if {![string match $synchroniser [$inst getName]]} continue
        set next {}
        foreach term [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$term getMTerm] getName] eq "D" && [string match SDF* [[[$term getInst] getMaster] getName]]} {
                lappend next [$term getInst]
            }
        }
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

    # Cut the die into bands and snake through each
    set total [expr {[llength $flops] + [llength $leaders] + [llength $falling]}]
    set flops [lsort -real -index 0 $flops]
    set per_band [expr {double([llength $flops]) / $count}]
    set handle [open $chains w]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $flops [expr {int(round($chain * $per_band))}] [expr {int(round(($chain + 1) * $per_band)) - 1}]]
        set half [expr {[llength $band] / 2}]
        set down [lsort -real -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set up [lsort -real -index 1 [lrange $band $half end]]
        set order {}
        foreach entry [concat $down $up] {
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
        set port [expr {$first + $chain}]
        set previous [stitch_port_net $block "scan_in\[$port\]"]
        foreach inst $order {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $handle "$chain [$inst getName]"
        }
        stitch_output $block "scan_out\[$port\]" $previous
        puts "stitch: chain $chain from scan_in\[$port\] to scan_out\[$port\]: [llength $order] flops"
    }
    close $handle
    puts "stitch: $total scan flops in $count chains"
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
