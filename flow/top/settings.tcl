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
# Clock wires stay off M4, which the SRAM pins and the port pins crowd.
set clock_layers M5-M7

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
# Every macro edge lies on the 2.16 um step, so the gaps between macro rows
# start at one of five phases of the 10.8 um M8 pitch. With this offset each
# pair of M8 straps falls 5.0 to 9.4 um into its pitch, which puts a VDD and a
# VSS strap inside the 7.2 um gap between the SRAM row and tiles 1 and 3, and
# inside the 10.8 um gaps between the tile rows of both groups.
set mesh_m8 {width 1.6 spacing 1.2 pitch 10.8 offset 4.72}
# The M9 pitch and offset are not set here: the power grid script takes them
# from the tiles' positions, for this many whole straps of each rail over
# every tile, searching pitches in this range on this step.
set mesh_m9 {width 1.6 spacing 2.0}
set mesh_m9_straps_per_tile 4
set mesh_m9_pitch_range {10.8 21.6}
set mesh_m9_step 0.04
set sram_strap_m5 {width 0.216 spacing 0.24 pitch 4.32 offset 1.0}

# Placement
set place_density 0.55
set spine_density 20
set scan_chains 17

# Congestion
# M2 loses a track in every row to the rails and more to pin access, and the
# straps take a few tracks on M5 and M6.
set route_adjustments {M2 0.3 M3 0.15 M4 0.1 M5 0.15 M6 0.15 M7 0.1}

# Corners
# The tile has a view for each corner, the SRAM only its typical one, so the
# other corners' macro libraries follow from the slow ones' names.
foreach view_corner {TT FF} {
    if {![info exists ::env(EXTRA_LIBS_$view_corner)]} {
        set ::env(EXTRA_LIBS_$view_corner) [string map [list _ss.lib _[string tolower $view_corner].lib] $::env(EXTRA_LIBS)]
    }
}

# Spare cells
# Clusters lie at most spare_radius (um, Manhattan) from every placed cell,
# under the 25 um that a later fix may reach, since cells move a little after
# they are placed. Each cluster has a TIELO for its inputs and the next mix of
# the list; spare_flops clusters also get a flip-flop. With an AND2 and an
# XOR2 in two clusters of five, the slip estimator's ambiguity count, which
# lies on the east edge beside the tiles, had two of each within 50 um, and
# a saturating increment needs four. Every cluster now carries both, and
# every other one a fifth gate.
set spare_radius 22
set spare_bin 2
# Gaps between macros narrower than this (um) take no cluster.
set spare_gap_limit 10
set spare_mixes {}
foreach extra {{} INVx1 {} OR2x2 {} XNOR2x1 {} BUFx2 {} AOI21x1 {} {OAI21x1 TIEHIx1}} {
    set mix [concat {NAND2x1 NOR2x1 AND2x2 XOR2x1} $extra]
    lappend spare_mixes [lmap cell $mix {string cat $cell _ASAP7_75t_L}]
}
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_flops 8

# Clock tree
# The estimates take M5's resistance for clock wires, about a third of the
# platform's clock value.
set clock_wire_layer M5
# The tree is built of SLVT buffers. Against LVT ones they bring the latest
# register about 10 ps earlier at SS and the spread from 23 to 18 ps, for some
# 770 more SLVT cells.
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_max_skew 30
# Every level above the leaf nets gets the tree's double-spacing rule. With it
# on the root levels alone, the trunks of most units took 31 to 43% of their
# capacitance from neighbouring wires and those of the output stage, along the
# south strip, 22%. The tree builder can't see that, so after routing the
# output stage's registers came 15 ps ahead of the phase network's. With the
# rule on every trunk the share is 20 to 28%.
set cts_ndr_levels full
# Distance of the units' advance gates from the clk pin, into the L
set advance_gate_offset 3.0
# Tile clock chains, from beside the clk pin to the rows nearest each tile's
# pin, in um. They run through the gap under group A, the west and north
# strips, spine A, spine B, over the SRAM column on the hub's east side and
# along the south strip, in hops of at most 127 um. The last buffer drives the
# pin across its channel or gap, up to 44 um away.
set tile_clock_buffer BUFx12_ASAP7_75t_SL
set tile_clock_chains {
    u_tile_0 {{186 198} {100 223} {12 230} {12 339}}
    u_tile_1 {{186 198} {100 223} {12 261.6}}
    u_tile_2 {{186 198} {172 290} {172 376} {86 376}}
    u_tile_3 {{186 198} {130 223} {86 223}}
    u_tile_4 {{186 180} {186 132}}
    u_tile_5 {{186 180} {245 177} {299 170}}
    u_tile_6 {{186 180} {186 120} {186 12} {296 12}}
    u_tile_7 {{186 180} {186 120} {186 12} {302 12}}
}
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
# Each SRAM asks for 50 ps of hold on its 256 data pins. Its own buffer, with
# the SRAM's 25 fF behind it, is fed this many levels above the leaf buffers'
# inputs. On the SLVT tree, one level up clocked the SRAMs 20 ps ahead of the
# delay line's registers at SS and a BUFx4 at the leaf level 20 ps behind them.
# A BUFx8 at the leaf level took 43 to 45 ps from its input to the SRAM's pin,
# about 10 ps more than a leaf buffer takes to its registers, and left the
# SRAMs as the latest sinks of the tree. A BUFx12f takes 30 to 32 ps. One
# level up takes about a fifth of the SRAM inputs' hold cells.
set sram_clock_lead 1

# Timing repair
# Flat timing reads hold inside the tiles a few ps worse than the tiles' own
# views.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 10
# The port inputs and the scan links across gated branches need 20 to 50 ps
# each at FF. Hold repair may take the kit's delay cells for them, which the
# platform bars with the other thin cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The ECO on the routed wires mends the last misses. Its hold margin covers
# the port paths, whose reference register the sign-off picks from its own
# extraction.
set eco_setup_margin 0
set eco_hold_margin 10
# Power recovery keeps setup at SS at least this much (ps) on the flow's own
# extraction, which read 8.3 ps under the sign-off's in release 1.1. The
# sign-off's floor is 25 ps and the flow's 15 ps.
set eco_power_margin 25
# The library's slew limit (ps), and the closing round's margin under it in
# percent: sign-off read a slew 0.5 % above the flow's extraction in the first
# base of release 1.2. A net that a block drives and that comes within the
# margin at a cell's input gets the closing buffer at the block's pin.
set max_slew_ps 320
set closing_slew_margin 5
set closing_buffer BUFx4_ASAP7_75t_L
# Clock balance on the routed wires, in at most this many rounds. A branch is
# raised a level only for a gain of at least clock_balance_least_gain, and a
# buffer resized or added for at least clock_resize_least_gain (ps).
set clock_balance_rounds 4
set clock_balance_least_gain 2
set clock_buffer_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_resize_least_gain 0.2

# Metal-only ECO
# The patch is routed on the lowest layers that reach its pins, so that the
# masks above stay as the base has them.
set eco_signal_layers M2-M3
# A patch gate takes a spare at most this far (um, Manhattan) from the
# registers that the patch feeds, twice the reach of one cluster.
set eco_spare_reach 50
# A patch input on a net that keeps wires above the patch's layers is joined
# to one of the net's load pins; this many of the nearest are tried in turn
# while the router leaves a rule broken next to the join.
set eco_tap_candidates 4
set eco_route_attempts 6

# Routing
# The real route takes the tracks as they are. With the trial route's margins
# it overflowed only under tile 1's south-west corner, where the west strip's
# wires leave through the gap above the SRAM row, and every edge there had
# free tracks. M3 and M5 keep a little for the vias of the straps.
set global_route_adjustments {M2 0 M3 0.05 M4 0 M5 0.05 M6 0 M7 0}
# Gap between the notch's routing obstruction and the pins that end on its edges
set notch_clearance 0.1
set fill_cells {}
foreach threshold {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$threshold
    }
}

# Speed grade
# A grade's own settings come last and take the place of the ones above.
if {[info exists ::env(GRADE)]} {
    source flow/top/$::env(GRADE).tcl
}
