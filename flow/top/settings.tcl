# azalea_cpr layout settings (um)

# Floorplan
set core_margin 1.08
set die_step 8.64
set x_step 1.728
set y_step 2.16
set tile_channel 12.0
set west_strip 12.0
set south_strip 12.0
set east_strip 12.0
set north_strip 8.0
set sram_channel 15.0
set sram_gap 10.0
set center_side 84.0
set spine_min 30.0
set macro_halo 1.08
set macro_orientations {R0 MX MY R180}
set signal_layers M2-M7
set clock_layers M4-M7

# Taps
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.24
set pin_width 0.024
# M4 and M5 share their track offset and pitch.
set pin_tracks {0.012 0.048}
set pin_inset 2.0

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set mesh_m8 {width 1.6 spacing 2.0 pitch 21.6 offset 4.0}
set mesh_m9 {width 1.6 spacing 2.0 pitch 21.6 offset 4.0}
set sram_strap_m5 {width 0.216 spacing 0.24 pitch 4.32 offset 1.0}

# Placement
set place_density 0.55

# Congestion
# M2 loses a track in every row to the rails and more to pin access, and the
# straps take a few tracks on M5 and M6.
set route_adjustments {M2 0.3 M3 0.15 M4 0.1 M5 0.15 M6 0.15 M7 0.1}
