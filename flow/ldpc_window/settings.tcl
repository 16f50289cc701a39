# ldpc_window layout settings

# Floorplan
# The outline is frozen with the RTL at the size that gave 54% utilisation. The core is
# 1.6:1, with eight rows of margin above and below and that margin times 1.6 at the sides.
set die_width 164.160
set die_height 102.600
set core_box {3.456 2.160 160.704 100.440}
set macro_halo 2.0
# Each macro's pin edge faces west into a channel under a hard placement blockage. Six
# channels with 14 um of rows besides the halos would not fit beside the macros on a
# 1.6:1 die of this size, and narrower rows would get no taps.
set channel 6.048
set tap_distance 25
set pin_layer M5
set pin_share 0.3333
# Pins keep this much clear of the M5 strap pairs, edge to edge, above the 0.072 um
# spacing that a 0.12 um strap needs.
set pin_clearance 0.15

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 10.8
set m5_offset 2.7
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set macro_m5_pitch 2.7

# Placement
set density 0.62

# Routing
set min_layer M2
set max_layer M6
set supply_layer M6

# Scan
set chain_count 8
# First stages of ldpc_sync. No synchroniser lives in the partition, so this matches no
# flop here.
set synchroniser_stage "*.stage1*"
