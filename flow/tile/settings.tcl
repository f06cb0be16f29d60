# cpr_tile layout settings

# Floorplan
# The outline was frozen at the RTL freeze, so the die keeps that size, and the
# floorplan check holds the synthesized area to the target utilization. Its sides
# are whole steps of 1.728 um across (vertical tracks and sites) and 2.16 um up
# (rows and M4), so that mirrored copies stay on the top's tracks.
set die_size {63.936 66.960}
set core_utilization 0.58
set max_utilization 0.70
set max_aspect_error 0.05
set core_margin 1.08
set signal_layers M2-M6
set clock_layers M5-M6
set macro_orientations {}

# Taps
set tap_distance 25

# Pins
# Each entry is an edge, the stretch of that edge as shares of its length (from
# the left or the bottom), and the ports placed there.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 2.0
set pin_regions {
    {bottom 0.03 0.45 {delay_symbol_i[0:31] delay_symbol_q[0:31]}}
    {bottom 0.52 0.97 {out_symbol_i out_symbol_q out_quadrant}}
    {left   0.03 0.22 {delay_symbol_i[32:63] delay_symbol_q[32:63]}}
    {left   0.25 0.29 {link_quadrant_in}}
    {left   0.31 0.34 {scan_in}}
    {left   0.48 0.52 {clk}}
    {left   0.55 0.60 {scan_en}}
    {right  0.25 0.29 {link_quadrant_out}}
    {right  0.31 0.34 {scan_out}}
    {right  0.38 0.48 {phase_index phase_quadrant phase_differential phase_pilot phase_pilot_lane}}
    {right  0.52 0.97 {cost_out[upper]}}
    {top    0.30 0.48 {feed_advance feed_test_i feed_test_q}}
    {top    0.52 0.97 {cost_out[lower]}}
}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Placement
set place_density 0.65
set scan_chains 2

# Spare cells
# Clusters lie at most spare_radius (um, Manhattan) from every placed cell,
# under the 15 um that a later fix may reach, since cells move a little
# after they are placed. Each cluster has a TIELO for its inputs and the next
# mix of the list; spare_flops clusters also get a flip-flop.
set spare_radius 12
set spare_bin 2
# Gaps between macros narrower than this (um) take no cluster.
set spare_gap_limit 10
set spare_mixes {}
foreach mix {
    {NAND2x1 NOR2x1 XOR2x1 INVx1 AOI21x1}
    {AND2x2 OR2x2 XNOR2x1 BUFx2 OAI21x1}
    {NAND2x1 NOR2x1 XNOR2x1 NAND3x1 INVx1}
    {NAND2x1 NOR2x1 XOR2x1 NOR3x1 TIEHIx1}
} {
    lappend spare_mixes [lmap cell $mix {string cat $cell _ASAP7_75t_L}]
}
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_flops 4

# Clock tree
# The trunks run on M5, whose resistance is about a third of what the platform
# assumes for clock wires, so the estimates take that layer's values.
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
# Below the root the tree takes no BUFx12. To build the input registers'
# lead it sized 81 of its leaves up to BUFx12, and the tile's clock power rose
# from 0.77 to 0.89 mW. Without them it is 0.83 mW at the same lead.
set cts_buffers {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_max_skew 30
# Leaf buffers drive at most this many registers. With the spares in the
# rows the tree builder gave its leaves up to 26 registers, against 23 in
# release 1.1, and the insertion at SS rose from 175 to 203 ps; with 20 it is
# 197 ps. Moving the clock gate next to the clk pin made it later still.
set cts_cluster_size 20
# The input registers are clocked this much ahead of the rest (ps). At 20 ps
# the tile kept 297 delay cells, at 25 ps 218 and at 30 ps 171, one buffer on
# most ports and a few on other paths.
set input_clock_lead 30
set input_lead_ports {feed_* phase_* delay_* link_quadrant_in}

# Timing repair
# Both corners are loaded from the clock tree on. The hold margin covers the
# few picoseconds by which flat timing at the top reads hold worse than the tile.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 10
# Power is recovered on the global routes down to this setup slack (ps). The
# spares took the tile from 8.38 to 8.47 mW, over its 8.46 mW goal, with 60%
# more SLVT cells, and the routed tile kept 78 ps at SS.
set power_margin 40

# Routing
set route_adjustment 0.25

# Fill
# Gaps between SLVT cells take SLVT fill, since the implant must match.
set fill_cells {}
foreach threshold {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$threshold
    }
}

# Speed grade
# A grade's own settings come last and take the place of the ones above.
if {[info exists ::env(GRADE)]} {
    source flow/tile/$::env(GRADE).tcl
}
