# Supply wiring for ECOs

# Stop unless the output folder is an ECO's own
# The level's stage settings also name BUILD_DIR, and an ECO that wrote there would
# overwrite the frozen layout.
if {![string match */eco_* $build]} {
    error "eco: the output folder $build is not an ECO's own folder"
}

# Collect a supply net's special boxes on one layer and of one shape type
# The type "metal" also takes the vias that land on the layer, by their outline.
proc supply_boxes {net layer type} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                if {$type ne "metal"} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {$type eq "metal"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            if {$type ne "*" && [$box getWireShapeType] ne $type} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Find the via that the grid already uses from one layer up, and the patch it leaves between vias
proc grid_via {net bottom} {
    set key "[$net getName] $bottom"
    if {[info exists ::grid_vias] && [dict exists $::grid_vias $key]} { return [dict get $::grid_vias $key] }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $bottom} continue
            dict set ::grid_vias $key $via
            return $via
        }
    }
    error "supply: [$net getName] has no via from $bottom"
}
proc grid_patch {net layer} {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} continue
            if {[[$box getTechLayer] getName] eq $layer} {
                return [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
            }
        }
    }
    return {}
}

# Add a box or a via, and note the metal that it takes for the reroute
proc add_box {wire layer x0 y0 x1 y1 type} {
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 $type
    lappend ::eco_shapes [list [$layer getName] $x0 $y0 $x1 $y1]
}
proc add_via {wire via x y} {
    set box [odb::dbSBox_create $wire $via $x $y STRIPE]
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend ::eco_shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Stack vias from a rail up to a strap, as the grid does
proc add_stack {net wire x y bottoms} {
    set tech [ord::get_db_tech]
    foreach bottom $bottoms {
        set via [grid_via $net $bottom]
        add_via $wire $via $x $y
        set upper [[$via getTopLayer] getName]
        if {$bottom eq [lindex $bottoms end]} break
        if {![dict exists $::grid_patches $upper]} { dict set ::grid_patches $upper [grid_patch $net $upper] }
        set patch [dict get $::grid_patches $upper]
        if {$patch eq {}} continue
        lassign $patch dx dy
        add_box $wire [$tech findLayer $upper] [expr {$x - $dx / 2}] [expr {$y - $dy / 2}] \
            [expr {$x + $dx / 2}] [expr {$y + $dy / 2}] DRCFILL
    }
}
set grid_patches {}

# Collect the M5 that a new strap must keep clear of: both rails' metal and the obstructions
proc m5_taken {block} {
    set taken {}
    foreach name {VDD VSS} {
        dict set taken $name [supply_boxes [$block findNet $name] M5 metal]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M5"} { dict lappend taken obstruction [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    return $taken
}

# Check a new strap against the collected M5
# Metal of the same rail may overlap the new strap, but not stand closer than a spacing beside it.
proc clear {name x0 y0 x1 y1} {
    dict for {owner boxes} $::taken {
        foreach box $boxes {
            lassign $box a b c d
            if {!($x0 < $c + $::spacing && $x1 > $a - $::spacing && $y0 < $d + $::spacing && $y1 > $b - $::spacing)} continue
            if {$owner ne $name || ($x0 >= $c || $x1 <= $a)} { return 0 }
        }
    }
    return 1
}

# Find the same-net M6 strap next below or above a height
proc m6_near {straps x0 x1 y side} {
    set found {}
    foreach box $straps {
        lassign $box a b c d
        if {$a > $x0 || $c < $x1} continue
        if {$side eq "below" && $d < $y && ($found eq {} || $d > [lindex $found 3])} { set found $box }
        if {$side eq "above" && $b > $y && ($found eq {} || $b < [lindex $found 1])} { set found $box }
    }
    return $found
}

# Join a new strap piece to every same-net rail it crosses and to the M6 straps at its ends
proc join_strap {net wire rails x0 x1 low high m6_boxes} {
    set x [expr {($x0 + $x1) / 2}]
    set stacks 0
    foreach rail $rails {
        lassign $rail a b c d
        set y [expr {($b + $d) / 2}]
        if {$y <= $low || $y >= $high || $a > $x0 || $c < $x1} continue
        add_stack $net $wire $x $y {M2 M3 M4}
        incr stacks
    }
    foreach box $m6_boxes {
        lassign $box a b c d
        add_stack $net $wire $x [expr {($b + $d) / 2}] {M5}
    }
    return $stacks
}

# Find the signal nets whose wires come within a spacing of the new supply metal
proc touched_nets {block spacing} {
    set left {}
    foreach shape $::eco_shapes {
        lassign $shape layer a b c d
        if {$left eq {}} { lassign [list $a $b $c $d] left bottom right top }
        set left [expr {min($left, $a)}]
        set bottom [expr {min($bottom, $b)}]
        set right [expr {max($right, $c)}]
        set top [expr {max($top, $d)}]
    }
    set by_layer {}
    foreach shape $::eco_shapes {
        lassign $shape layer a b c d
        dict lappend by_layer $layer [list [expr {$a - $spacing}] [expr {$b - $spacing}] [expr {$c + $spacing}] [expr {$d + $spacing}]]
    }
    set touched {}
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        if {[$box xMin] > $right || [$box xMax] < $left || [$box yMin] > $top || [$box yMax] < $bottom} continue
        $iterator begin $wire
        set hit 0
        while {!$hit && [$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {![dict exists $by_layer $layer]} continue
                foreach rect [dict get $by_layer $layer] {
                    lassign $rect a b c d
                    if {[$shape xMin] < $c && [$shape xMax] > $a && [$shape yMin] < $d && [$shape yMax] > $b} {
                        set hit 1
                        break
                    }
                }
                if {$hit} break
            }
        }
        if {$hit} { lappend touched $net }
    }
    return $touched
}

# Route the touched nets again from fresh guides
proc reroute {block nets min_layer max_layer report} {
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $report -verbose 1
}

# Count the router's markers that the ECO made
# A marker counts when it names a net that was routed again or lies within a spacing of the
# new supply metal. Others were in the start layout, and are listed.
proc router_markers {report nets spacing} {
    set names {}
    foreach net $nets { dict set names [$net getName] 1 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set counted 0
    set fd [open $report]
    set lines [split [read $fd] \n]
    close $fd
    foreach line $lines {
        if {[string match "violation type:*" $line]} { set kind [string trim [lindex [split $line :] 1]] }
        if {[regexp {srcs:(.*)} $line -> sources]} { set sources [regsub -all {net:} $sources ""] }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> a b c d layer]} continue
        set ours 0
        foreach source $sources {
            if {[dict exists $names $source]} { set ours 1 }
        }
        foreach shape $::eco_shapes {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$a * $dbu < $x1 + $spacing && $c * $dbu > $x0 - $spacing && $b * $dbu < $y1 + $spacing && $d * $dbu > $y0 - $spacing} { set ours 1 }
        }
        if {$ours} {
            incr counted
        } else {
            puts "eco: marker of the start layout: $kind on $layer at ($a, $b) - ($c, $d), $sources"
        }
    }
    return $counted
}

# Legalise some cells alone, with every other cell locked
proc legalise_alone {block cells} {
    set free {}
    foreach inst $cells { dict set free $inst 1 }
    set statuses {}
    foreach inst [$block getInsts] {
        dict set statuses $inst [$inst getPlacementStatus]
        if {![$inst isFixed] && ![dict exists $free $inst]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "LOCKED"} continue
        $inst setPlacementStatus [dict get $statuses $inst]
    }
}

# Fill the rows again, as the flow does, and write the layout
proc write_eco_layout {build} {
    set fillers {}
    foreach vt $::env(VT) {
        set flavour [string map {VT ""} $vt]
        lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
    write_db $build/final.odb
    write_def $build/final.def
    write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
}
