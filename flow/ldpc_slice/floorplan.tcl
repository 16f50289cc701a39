# ldpc_slice floorplan

set stage_input $::env(BUILD_DIR)/synth.v
source flow/ldpc_slice/setup.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Measure the partition, the register file and the row site
set window [[ord::get_db] findMaster ldpc_window]
set window_width [microns [$window getWidth]]
set window_height [microns [$window getHeight]]
set ram [[ord::get_db] findMaster fakeregfile_128x64]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_master $found
    }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

# Align a macro's first signal pin to its layer's tracks
# The origin only moves down or west, so the channels never grow past their target.
proc align_to_pins {master orient x y} {
    set block [ord::get_db_block]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
            if {$orient eq "MY"} {
                set center [expr {$width - $center}]
            }
            set tracks [$grid getGridX]
            set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
            set offset [expr {($x + $center - [lindex $tracks 0]) % $step}]
            set x [expr {$x - $offset}]
        } else {
            set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$orient eq "MX"} {
                set center [expr {$height - $center}]
            }
            set tracks [$grid getGridY]
            set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
            set offset [expr {($y + $center - [lindex $tracks 0]) % $step}]
            set y [expr {$y - $offset}]
        }
        break
    }
    return [list [microns $x] [microns $y]]
}

proc place_fixed {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    lassign [align_to_pins [$inst getMaster] $orient $x $y] x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# Lay the array out from the frozen outline
# The partitions sit in the core's south-west corner with the frozen channels between them,
# and the strip between the array and the notch must come out as frozen too.
lassign $core_box core_lx core_ly core_ux core_uy
set east_x [expr {$core_lx + $window_width + $vertical_channel}]
set north_y [expr {$core_ly + $window_height + $horizontal_channel}]
set array_uy [expr {$north_y + $window_height}]
if {abs($notch_y - $array_uy - $strip) > 0.5 / $dbu || $east_x + $window_width > $core_ux} {
    error [format "floorplan: a partition of %.3f x %.3f um does not fit the frozen outline" $window_width $window_height]
}

# Check that the west arm holds the deskew column
set arm_height [expr {$core_uy - $array_uy}]
if {$arm_height < 4 * $ram_height + 10.0} {
    error "west arm of $arm_height um cannot hold four register files"
}

# Make the die and rows
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source flow/common/tracks.tcl

# Place the partitions
# The east column is mirrored (FN) so that every partition's ports face the vertical channel.
foreach {name x y orient} [list \
        u_window_xi $core_lx $core_ly R0 \
        u_window_xq $east_x $core_ly MY \
        u_window_yi $core_lx $north_y R0 \
        u_window_yq $east_x $north_y MY] {
    place_fixed $name $x $y $orient
}
set east_x [microns [[[$block findInst u_window_xq] getBBox] xMin]]

# Sort the register files
# The deskew buffers are told by their names, and their lane order follows the names.
set deskew_rams {}
set output_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {[string match -nocase *deskew* [$inst getName]]} {
        lappend deskew_rams [$inst getName]
    } else {
        lappend output_rams [$inst getName]
    }
}
set deskew_rams [lsort -dictionary $deskew_rams]
set output_rams [lsort -dictionary $output_rams]
if {[llength $deskew_rams] != 4 || [llength $output_rams] != 2} {
    error "expected 4 deskew and 2 output register files, found $deskew_rams and $output_rams"
}

# Stack the deskew buffers on the west edge
# They are mirrored so that their pins face east, and the gaps between them take the demapper pins.
set ram_gap [expr {($arm_height - 4 * $ram_height) / 5.0}]
set lane 0
foreach name $deskew_rams {
    set y [snap_down [expr {$array_uy + $ram_gap + $lane * ($ram_height + $ram_gap)}] $core_ly $row_height]
    place_fixed $name $core_lx $y MY
    incr lane
}

# Stack the output buffers against the notch
set x [snap_down [expr {$notch_x - $ram_width}] $core_lx $site_width]
set y [snap_down [expr {$notch_y + $output_lift}] $core_ly $row_height]
foreach name $output_rams {
    lassign [place_fixed $name $x $y R0] x y
    set y [expr {$y + $ram_height}]
}

# Close the notch to cells and keep the channels for buffers
# The channels keep their rows under soft blockages, so global placement leaves them empty while
# the repair steps can still buffer the port nets and the wires between partitions that run there.
set west_ux [expr {$core_lx + $window_width}]
set south_uy [expr {$core_ly + $window_height}]
set channels [list \
    [list $west_ux $core_ly $east_x $array_uy] \
    [list $core_lx $south_uy $core_ux $north_y]]
foreach box $channels {
    create_blockage -region $box -soft
}
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

# Close the notch to wires
# The notch belongs to the neighbouring block, so every routing layer is obstructed there.
# On the outer-decoder pins' layers it starts the gap of the settings inside the edges.
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set inset 0
    if {[$layer getName] in [concat $notch_west_layers $notch_south_layers]} {
        set inset [expr {round($notch_pin_gap * $dbu)}]
    }
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x * $dbu) + $inset}] [expr {round($notch_y * $dbu) + $inset}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Remove the rows in the notch
# One row more is removed under the notch, so that no rail of the strip runs along its edge.
foreach box [list [list $notch_x [expr {$notch_y - $row_height}] $die_width $die_height]] {
    lassign [lmap value $box {expr {round($value * $dbu)}}] box_lx box_ly box_ux box_uy
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $box_ly || [$bounds yMin] >= $box_uy
                || [$bounds xMax] <= $box_lx || [$bounds xMin] >= $box_ux} {
            continue
        }
        set name [$row getName]
        set row_site [$row getSite]
        set orient [$row getOrient]
        set step [$row getSpacing]
        set row_lx [$bounds xMin]
        set row_ux [$bounds xMax]
        set row_y [$bounds yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($box_lx - $row_lx) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $row_site $row_lx $row_y $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {$row_lx + (($box_ux - $row_lx + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_ux - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $row_site $east_start $row_y $orient HORIZONTAL $east_sites $step
        }
    }
}

# Insert taps
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# Report the outline
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core (%.3f, %.3f) to (%.3f, %.3f)" $die_width $die_height \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts [format "floorplan: notch from (%.3f, %.3f), %.1f%% of the width and %.1f%% of the height" \
    $notch_x $notch_y [expr {100.0 * ($die_width - $notch_x) / $die_width}] [expr {100.0 * ($die_height - $notch_y) / $die_height}]]
puts [format "floorplan: partition %.3f x %.3f um, channels %.3f and %.3f um, strip %.3f um" \
    $window_width $window_height [expr {$east_x - $west_ux}] [expr {$north_y - $south_uy}] [expr {$notch_y - $array_uy}]]

write_db $build/floorplan.odb
