# ldpc_window power grid

set stage_input $::env(BUILD_DIR)/floorplan.odb
source flow/ldpc_window/setup.tcl

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its supply pins on the M6 straps
# The M5 pairs stand 10.8 um apart, twice the platform's pitch, so that the vertical
# shifter buses keep about 97% of the M5 tracks over the lanes.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Give each register file its own M5 straps
# A macro is 8.36 um wide, less than the core's M5 pitch, so the core straps could miss
# it. The macro grid drops M5 pairs every 2.7 um onto its M4 supply pins and joins them
# to the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/grid.odb
