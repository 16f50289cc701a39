# ldpc_window floorplan

set stage_input $::env(BUILD_DIR)/synth.v
source flow/ldpc_window/setup.tcl
source flow/common/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Add up the synthesized area, each plain flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[set twin [scan_twin $master]] ne "NULL"} {
        set master $twin
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: [llength [$block getInsts]] instances, cells [format %.1f $cell_area] um2 with scan, macros [format %.1f $macro_area] um2"

# Size the core for the target utilisation, taps included
set tap [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
foreach lib [$db getLibs] {
    if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set row_height [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
for {set round 0} {$round < 4} {incr round} {
    set width [expr {sqrt($core_area * $aspect)}]
    set rows [expr {int($width / $aspect / $row_height)}]
    set taps [expr {$rows * (2 + int(ceil($width / (2.0 * $tap_distance))))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilisation}]
}

# Round to an even number of rows and whole sites
set core_height [expr {2 * $row_height * round(sqrt($core_area / $aspect) / (2 * $row_height))}]
set core_width [expr {$site_width * round($core_height * $aspect / $site_width)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "floorplan: estimated utilisation [format %.2f [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]%"

# Place the register files in one row along the south edge
# Message macros go west and the channel and flag macros east, nearer the input pins
# that write the channel macros. Each stands in orientation N with its pin edge facing
# west into its own blocked channel.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set ordered {}
foreach size {128x64 64x64} {
    set group {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeregfile_$size"} {
            dict set group [$inst getName] $inst
        }
    }
    foreach name [lsort -dictionary [dict keys $group]] {
        lappend ordered [dict get $group $name]
    }
}
# Snap the west edges to 0.432 um, a common multiple of the site width and the M5 pitch.
set snap 0.432
set x $core_left
foreach inst $ordered {
    set west $x
    set x [expr {$snap * ceil(($x + $channel) / $snap)}]
    set width [microns [[$inst getMaster] getWidth]]
    if {$x + $width > $core_right} {
        error "floorplan: [$inst getName] does not fit in the south row ([format %.2f [expr {$x + $width}]] um > [format %.2f $core_right] um)"
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set top [expr {[microns [[$inst getBBox] yMax]] + $macro_halo}]
    odb::dbBlockage_create $block [expr {round($west * $dbu)}] [$core yMin] [expr {round($x * $dbu)}] [expr {round($top * $dbu)}]
    puts "floorplan: [$inst getName] ([[$inst getMaster] getName]) at [format %.3f $x] [format %.3f $core_bottom], channel from [format %.3f $west] um"
    set x [expr {$x + $width}]
}

# Place the pins on the north edge, east third, in data-flow order
# Clock and reset come first, nearest the middle of the die, then scan control, the
# configuration, the step input, the retire burst with each lane's decision and mark
# side by side, and the test outputs last.
proc bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}
set order [list clk_core rst_n scan_en scan_mode {*}[bits scan_in*] \
    cfg_freeze_en cfg_cg_force {*}[bits cfg_freeze_level*] {*}[bits cfg_mark_level*] {*}[bits cfg_frame_len*] \
    bist_start in_start in_valid in_frame {*}[bits in_data*] \
    out_valid out_start out_frame]
foreach decision [bits out_dec*] mark [bits out_mark*] {
    lappend order $decision $mark
}
lappend order bist_busy {*}[bits bist_fail*] {*}[bits scan_out*]
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
if {[lsort $order] ne $ports} {
    error "floorplan: the pin order does not name each port once"
}

# Keep the pins off the M5 supply straps, whose positions follow the grid's settings.
# The grid snaps each strap pair to the track grid, so keep 0.15 um clear on both sides.
set tracks {}
set first [expr {$die_width * (1 - $pin_share)}]
set last [expr {$die_width - $margin_x}]
set clearance 0.15
for {set track 0.012} {$track < $last} {set track [expr {$track + 0.048}]} {
    if {$track < $first} continue
    set from [expr {fmod($track - $core_left - $m5_offset + $clearance, $m5_pitch)}]
    if {$from < 2 * ($m5_width + $clearance) + $m5_spacing} continue
    lappend tracks $track
}
set count [llength $order]
if {[llength $tracks] < $count} {
    error "floorplan: [llength $tracks] free $pin_layer tracks for $count pins"
}
set index 0
foreach port $order {
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $port -layer $pin_layer -location [list $track $die_height] -force_to_die_boundary
    incr index
}
puts "floorplan: $count pins on $pin_layer from [format %.2f [lindex $tracks 0]] to [format %.2f [lindex $tracks end]] um"

# Cut the rows around the macros and place the taps
# The rows are cut a whole channel's width beside each macro, so that no row piece, tap
# or endcap is left under a channel's blockage.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $channel -halo_width_y $macro_halo

write_db $build/floorplan.odb
