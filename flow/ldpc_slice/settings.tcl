# ldpc_slice layout settings

# Outline
# The outline is frozen with the RTL. The core starts eight rows in from the die on every
# side, and the notch at the north-east corner belongs to the outer decoder.
set die_width 344.640
set die_height 385.020
set core_box {2.160 2.160 342.468 382.860}
set notch_x 206.766
set notch_y 231.120
set vertical_channel 11.976
set horizontal_channel 11.880
set strip 11.880

# Notch pins
# The outer-decoder pins end on the notch's edges. On their layers the notch's obstruction
# starts a gap inside those edges, since a pin that touches it is a short and an
# end-of-line fault to the router.
set notch_west_layers {M4}
set notch_south_layers {M3 M5}
set notch_pin_gap 0.1

# Floorplan
# The output buffers start this far above the notch's inner corner, which keeps the corner for the outer-decoder pins.
set output_lift 18.0
set macro_halo 2.0
set tap_distance 25
# The channel rows, about 8 um between the partitions' halos, must still get taps.
set row_min_width 6

# Bumps
set bump_first 25.0
set bump_pitch 50.0
set bump_landing 20.0
set bump_clearance 5.0

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.288
set m7_spacing 0.096
set m7_target_pitch 4.3
set m7_outer 0.768
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_offset 1.0
set macro_m5_pitch 1.08

# Placement
set density 0.6

# Routing
set min_layer M2
set max_layer M7
set supply_layer M9
