# ldpc_slice pins

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Find the notch, the channel and the register files
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9"} {
        set notch_x [$box xMin]
        set notch_y [$box yMin]
    }
}
set channel_lx [[[$block findInst u_window_xi] getBBox] xMax]
set channel_ux [[[$block findInst u_window_xq] getBBox] xMin]
set array_uy [[[$block findInst u_window_yi] getBBox] yMax]
set deskew_boxes {}
set output_ly [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $notch_x / 2} {
        lappend deskew_boxes [list [$box yMin] [$box yMax]]
    } else {
        set output_ly [expr {min($output_ly, [$box yMin])}]
    }
}
set deskew_boxes [lsort -integer -index 0 $deskew_boxes]

# Free pin slots on a layer between two coordinates along an edge
# A slot is every second track, and a track that a supply strap of the same layer runs on is skipped.
proc free_slots {layer_name low high} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                    if {$vertical} {
                        lappend straps [list [$wire xMin] [$wire xMax]]
                    } else {
                        lappend straps [list [$wire yMin] [$wire yMax]]
                    }
                }
            }
        }
    }
    set slots {}
    set index 0
    foreach track $tracks {
        if {$track < $low || $track > $high || [incr index] % 2} {
            continue
        }
        set free 1
        foreach strap $straps {
            if {$track + $reach > [lindex $strap 0] && $track - $reach < [lindex $strap 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots [list $track $layer_name]
        }
    }
    return $slots
}

# Place ports in order along an edge, spread evenly over the free slots
# The edge is west, south, notch_west or notch_south; low and high bound the stretch in microns.
proc place_in_order {ports edge layers low high} {
    set block [ord::get_db_block]
    set low [expr {round($low * $::dbu)}]
    set high [expr {round($high * $::dbu)}]
    set slots {}
    foreach layer $layers {
        lappend slots {*}[free_slots $layer $low $high]
    }
    set slots [lsort -integer -index 0 $slots]
    if {[llength $slots] < [llength $ports]} {
        error "[llength $ports] ports on the $edge edge but [llength $slots] free slots between $low and $high"
    }
    set length 400
    set index 0
    foreach port $ports {
        lassign [lindex $slots [expr {$index * [llength $slots] / [llength $ports]}]] track layer
        incr index
        set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
        switch $edge {
            west {set box [list 0 [expr {$track - $width / 2}] $length [expr {$track + $width / 2}]]}
            south {set box [list [expr {$track - $width / 2}] 0 [expr {$track + $width / 2}] $length]}
            notch_west {set box [list [expr {$::notch_x - $length}] [expr {$track - $width / 2}] $::notch_x [expr {$track + $width / 2}]]}
            notch_south {set box [list [expr {$track - $width / 2}] [expr {$::notch_y - $length}] [expr {$track + $width / 2}] $::notch_y]}
        }
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "no port $port"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}$box
        $bpin setPlacementStatus FIRM
    }
    puts "pins: [llength $ports] on the $edge edge"
}

proc bits {name low high} {
    set result {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend result "$name\[$bit\]"
    }
    return $result
}

# Demapper and core clock on the west edge
# Each lane enters through the gap next to its deskew buffer, and the clock through the middle gap.
set gaps {}
set bottom $array_uy
foreach box $deskew_boxes {
    lappend gaps [list $bottom [lindex $box 0]]
    set bottom [lindex $box 1]
}
lappend gaps [list $bottom [[$block getCoreArea] yMax]]
set west_groups [list \
    [list dm_valid\[0\] {*}[bits dm_data 0 15]] \
    [list dm_valid\[1\] {*}[bits dm_data 16 31]] \
    [list clk_core rst_core_n] \
    [list dm_valid\[2\] {*}[bits dm_data 32 47]] \
    [list dm_valid\[3\] {*}[bits dm_data 48 63]]]
foreach group $west_groups gap $gaps {
    lassign $gap low high
    set middle [microns [expr {($low + $high) / 2}]]
    set half [expr {[llength $group] * 0.096 / 2}]
    place_in_order $group west M4 [expr {$middle - $half}] [expr {$middle + $half}]
}

# Register port and scan on the south edge under the vertical channel
# The west partitions' chains sit on the west side and the east partitions' on the east side.
set south [concat \
    [bits scan_in 0 7] [bits scan_out 0 7] [bits scan_in 16 23] [bits scan_out 16 23] \
    scan_en scan_mode clk_reg rst_reg_n reg_req reg_write \
    [bits reg_addr 0 15] [bits reg_wdata 0 31] reg_ack [bits reg_rdata 0 31] \
    [bits scan_in 32 39] [bits scan_out 32 39] \
    [bits scan_in 8 15] [bits scan_out 8 15] [bits scan_in 24 31] [bits scan_out 24 31]]
set low [expr {[microns $channel_lx] + 0.3}]
set high [expr {[microns $channel_ux] - 0.3}]
place_in_order $south south {M3 M5 M7} $low $high

# Outer decoder on the notch's inner edges
# Lanes 0 and 1 go up the west-facing edge from the inner corner, lanes 2 and 3 east along the south-facing edge.
proc od_lane {lane} {
    return [list od_valid\[$lane\] od_start\[$lane\] {*}[bits od_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]]
}
set low [expr {[microns $notch_y] + 1.0}]
set high [expr {$low + 36 * 0.384}]
if {$high > [microns $output_ly]} {
    error "outer-decoder pins reach the output buffers"
}
place_in_order [concat [od_lane 0] [od_lane 1]] notch_west $notch_west_layers $low $high
set low [expr {[microns $notch_x] + 1.0}]
place_in_order [concat [od_lane 2] [od_lane 3]] notch_south $notch_south_layers $low [expr {$low + 36 * 0.384}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}
