# azalea_cpr layout settings (um)

# Floorplan
set core_margin 1.08
# The inner corner steps by 8.64 um, a whole number of sites, rows and track
# pitches, so it stays on the grid in both directions. Tiles and SRAMs step by
# 1.728 um across and 2.16 um up, the common steps of the sites, rows and pin
# tracks.
set die_step 8.64
set x_step 1.728
set y_step 2.16
set tile_channel 12.0
set west_strip 17.28
set south_strip 19.44
set east_strip 12.0
set north_strip 8.64
set spine_min 25.0
set sram_channel 15.0
set sram_gap 6.0
set center_band 45.0
set macro_halo 1.08
set macro_orientations {R0 MX MY R180}

# A tile in R0 has its costs and phases on the north-east corner, its delayed
# lanes on the south-west corner and its outputs on the south edge. Tile 6 is
# mirrored so that its costs leave west into the gap beside group B instead
# of running the length of the channel between group B's rows.
set tile_orientations {0 R0 1 R0 2 R0 3 R0 4 R0 5 R0 6 MY 7 R0}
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
set pin_corner_keepout 2.0

# Edges and stretches that the floorplan check holds the ports to, as shares
# of the edge from the left or the bottom. On the notch edges the share counts
# from the inner corner.
set pin_regions {
    {left   0.50 1.00 {eq_symbol_i[0:255] eq_symbol_q[0:255]}}
    {left   0.00 0.50 {eq_symbol_i[256:511] eq_symbol_q[256:511]}}
    {left   0.00 1.00 {eq_valid}}
    {bottom 0.00 0.50 {fec_symbol_i[0:255] fec_symbol_q[0:255] fec_quadrant[0:63]}}
    {bottom 0.50 1.00 {fec_symbol_i[256:511] fec_symbol_q[256:511] fec_quadrant[64:127]}}
    {bottom 0.00 1.00 {fec_valid fec_slip_likelihood fec_differential fec_pilot fec_slip}}
    {notch  0.00 1.00 {fs_pilot_valid fs_pilot_lane fs_pilot_quadrant}}
    {notch  0.00 0.05 {clk}}
    {right  0.00 0.50 {rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
                       apb_pstrb apb_pprot apb_prdata apb_pready apb_pslverr scan_en scan_in scan_out}}
}

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set mesh_m8 {width 1.6 spacing 2.0 pitch 21.6 offset 4.0}
set mesh_m9 {width 1.6 spacing 2.0 pitch 21.6 offset 4.0}
set sram_strap_m5 {width 0.216 spacing 0.24 pitch 4.32 offset 1.0}

# Placement
set place_density 0.55
set spine_density 20
set scan_chains 17

# Congestion
# M2 loses a track in every row to the rails and more to pin access, and the
# straps take a few tracks on M5 and M6.
set route_adjustments {M2 0.3 M3 0.15 M4 0.1 M5 0.15 M6 0.15 M7 0.1}
