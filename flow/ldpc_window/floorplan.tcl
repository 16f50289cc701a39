# ldpc_window floorplan

set stage_input $::env(BUILD_DIR)/synth.v
source flow/ldpc_window/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Make the die and rows at the frozen outline
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source flow/common/tracks.tcl
set core [$block getCoreArea]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f [microns [$core dx]]] x [format %.3f [microns [$core dy]]] um"

# Collect the register files
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Place the register files in one row along the south edge
# Message macros go west and the channel and flag macros east, nearer the input pins
# that write the channel macros. Each stands in orientation N with its pin edge facing
# west into its own blocked channel.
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

# Keep the pins clear of the M5 supply straps
# The grid centres the first strap of each pair at the strap offset from the core's west edge,
# so a track is free when the pin on it keeps the clearance to both edges of every pair.
set pin_half [expr {[microns [[[ord::get_db_tech] findLayer $pin_layer] getWidth]] / 2}]
set pair_west [expr {$core_left + $m5_offset - $m5_width / 2}]
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set tracks {}
set first [expr {$die_width * (1 - $pin_share)}]
set last [microns [$core xMax]]
for {set track 0.012} {$track < $last} {set track [expr {$track + 0.048}]} {
    if {$track < $first} continue
    set from [expr {fmod($track - $pair_west, $m5_pitch)}]
    if {$from < $pair_width + $pin_clearance + $pin_half - 1e-6} continue
    if {$from > $m5_pitch - $pin_clearance - $pin_half + 1e-6} continue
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

# Report the utilisation at the outline, each plain flop at the size of its scan twin
# The figure is kept in the database for the floorplan check.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[set twin [scan_twin $master]] ne "NULL"} {
        set master $twin
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilisation [expr {100 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
odb::dbDoubleProperty_create $block floorplan_utilisation $utilisation
puts "floorplan: [llength [$block getInsts]] instances, taps included, fill [format %.2f $utilisation]% of the core with the flops at scan size"

write_db $build/floorplan.odb
