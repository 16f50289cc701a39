# ldpc_slice power grid

set stage_input $::env(BUILD_DIR)/floorplan.odb
source flow/ldpc_slice/setup.tcl

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the M7 straps on the partitions
# The sign-off solver takes a partition's current into the middle of each of its M6 supply pins,
# all of which lie on the partition's vertical centre line. Each rail therefore gets one M7 strap
# beside that line and one a pair further out, in both columns, which sets the M7 pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre_x {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}
set west_centre [centre_x u_window_xi]
set east_centre [centre_x u_window_xq]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set steps [expr {round(($east_centre - $west_centre) / $m7_target_pitch)}]
set m7_pitch [expr {round(($east_centre - $west_centre) / $steps * $dbu) / double($dbu)}]
if {abs($m7_pitch * $steps - ($east_centre - $west_centre)) > 0.5 / $dbu} {
    error "grid: the partitions' centre lines, [expr {$east_centre - $west_centre}] um apart, are no whole number of M7 pitches"
}
set inner_offset [expr {fmod($west_centre - ($m7_width + $m7_spacing) / 2 - $core_lx, $m7_pitch)}]
set outer_offset [expr {fmod($west_centre - $m7_outer - $core_lx, $m7_pitch)}]
set outer_spacing [expr {2 * $m7_outer - $m7_width}]
puts [format "grid: M7 pitch %.3f um, centre lines at %.3f and %.3f um" $m7_pitch $west_centre $east_centre]

# Build the core grid
# M8 and M9 carry power alone, so they are nearly solid: 2.0 um straps, the widest these layers
# allow, 1.0 um apart (the wide-wire spacing).
define_pdn_grid -name top -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $inner_offset \
    -starts_with GROUND
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $outer_spacing -pitch $m7_pitch -offset $outer_offset \
    -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Join the layers
# The cut pitches of 0.34 by 0.08 um (V6) and 0.114 um (V8) keep the via arrays to the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins to the M7 straps
define_pdn_grid -name window -macro -cells ldpc_window -voltage_domains CORE -halo 0
add_pdn_connect -grid window -layers {M6 M7} -cut_pitch {0.34 0.08}

# Give each register file its own M5 straps
# A register file is 8.36 um wide, so the core's M5 pitch would feed it through one or two
# pairs. The macro grid drops a pair every 1.08 um onto its M4 pins and joins them to M6.
define_pdn_grid -name ram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0
add_pdn_stripe -grid ram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 0.3
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Place the pins on tracks that the grid leaves free
source flow/ldpc_slice/pins.tcl

write_db $build/grid.odb
