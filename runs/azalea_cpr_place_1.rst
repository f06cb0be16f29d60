azalea_cpr, outline with the notch as the north-east quarter
============================================================

The first top floorplan had a 414.72 um box with the inner corner at
250.56 um. Its notch was 164.16 um square, 16% of the box instead of the
quarter that the requirements give the frame synchronizer, and group B's
tiles stood in the synchronizer's quarter. The floorplan now puts the inner
corner at half the box on both axes and takes the smallest corner on the
8.64 um step at which both arms and the hub fit. These runs decided that
corner and the changes that made the placement routable. All are
``make top-place`` on the top netlist with the tiles as macros. The last one
is the build in the repository, on the views of the routed tile.

Cause and fix
-------------

At the smallest corner (181.44 um, box 362.88 um) the first placement met
timing but the trial global route overflowed by thousands of tracks, almost
all in the channel between group B's rows. The nets there were the center's
own (the placer had put part of the phase network into that channel and
into the space west of group B) and the costs of tiles 4, 6 and 7, which
followed those cells. Cutting the rows out of the tile channels and
out of the gap beside group B kept the center near the inner corner, and
mirroring tile 6 (MY) sends its costs straight into the gap.

The overflow then moved into the south strip under group B. At 10.8 um the
strip has 9.7 um of rows for the output registers of lanes 32 to 63, their
port buffers, and the delayed lanes of tiles 6 and 7 on their way along the
tiles' south edges. With tile 6 mirrored, no rows in the channels and the
gap, and the spine density held to 40%, the 362.88 um box still overflowed by
9,243 tracks, nearly all there, and missed timing by 143 ps. The next step
of the corner (190.08 um, box 380.16 um) lets the south strip grow to
19.44 um, and the overflow there went away. The west arm has room to spare
at that corner, so the west strip went from 12 to 17.28 um, which removed
about 500 tracks of overflow at the west edge beside tile 1.

What remained was a handful of single-track overflows at the mouth of spine
B, where the center's cells crowded the corner of the hub. Global placement
now holds both spine bands and that corner to 20% cell density. The partial
blockages are taken out again before legalization, which flags taps under
them. A setup repair after the electrical repair was added at placement, and
the top's scan parts were evened out to differ by one flop at most.

=====================  ========  ========  ========  ========  ===========  ==========
Run                    Box (um)  WNS (ps)  TNS (ps)  Overflow  Overflow     Spine A/B
                                                     (tracks)  edges        edges
=====================  ========  ========  ========  ========  ===========  ==========
Previous outline       414.72    +57.9     0         100       100          0 / 0
Corner at half, rows   362.88    +29.3     0         -         2,608        1 / 19
in channels
Channels without       362.88    -129.9    -263.4    7,527     2,510        19 / 16
rows, tile 6 in MY
Same flow              380.16    -52.3     -54.8     4,670     1,333        0 / 0
Gap without rows       380.16    -60.0     -734.9    618       379          0 / 2
West strip 17.28,      380.16    +65.0     0         160       135          1 / 13
setup repair
Spine density 40%      380.16    +88.0     0         177       154          0 / 0
Even scan parts        380.16    +74.2     0         159       136          0 / 1
Spine density 20%      380.16    +57.0     0         72        64           0 / 0
Spine density 40%      362.88    -142.9    -1,075.7  9,243     2,077        0 / 1
Repository build       380.16    +93.3     0         145       121          0 / 0
=====================  ========  ========  ========  ========  ===========  ==========

All but the last row ran on the views of the placed tile, and the last one on
those of the routed tile, with the top synthesized again against them
(45,192 cells). Hold at placement was between +11.0 and +11.3 ps wherever
it was kept. The dash marks a figure that the report of that run did not keep.

From the repository build::

    die_um 380.160
    inner_corner_um 190.080 190.080
    spine_a_um 34.560
    spine_b_um 25.920
    center_band_um 56.880
    group_b_gap_um 39.744

    overflow_markers 121 tracks 145
    spine_a 155.5 190.1 190.1 380.2 markers 0 tracks 0
    spine_b 190.1 164.2 380.2 190.1 markers 0 tracks 0

Result
------

====================================  ====================  ====================
Figure                                Before                After
====================================  ====================  ====================
Bounding box                          414.72 um             380.16 um
Inner corner                          250.56, 250.56        190.08, 190.08
Notch                                 164.16 um square      190.08 um square,
                                                            one quarter
Spine A, spine B                      100.22, 92.88 um      34.56, 25.92 um
Center band (SRAM column to row)      -                     56.88 by 88.13 um
Standard cells (without taps)         -                     58,542, 9,113 um2
Worst setup slack                     +57.9 ps              +93.3 ps
Total negative slack                  0                     0
Worst hold slack                      +6.4 ps               +11.1 ps
Trial route overflow, spines          0, 0                  0, 0
Trial route overflow, elsewhere       100 tracks            145 tracks
====================================  ====================  ====================

The worst path is in the pilot check's derotator, from
``u_pilot_check.symbol_i[56]`` (R2) to
``u_pilot_check.g_phase[5].u_derotator.u[16]``, 854 ps against 948 ps
required. The pilot-lane select, once the worst path, now ends at
``u_input_stage.pilot_symbol_i[6]`` with 162 ps to spare.

.. image:: azalea_cpr_place.png

The picture shows the placed top with the phase network in green, the pilot
check in yellow, the delay line with its SRAMs in turquoise, the input stage
in magenta, the feeder in red and the output stage in olive. The tiles are
pink and the notch dark red. The phase network fills the band between the
SRAM column and row and spreads west under the row. The pilot check sits
beside the input registers of lanes 32 to 63.

Checks
------

``make top-check`` passes all 24 of its checks on the repository build. To
see that it can fail, a copy of a placed database was spoilt in scratch
(tile 5 moved into the notch, one SRAM turned to R90), and the check failed
with seven findings, among them::

    check_floorplan FAIL notch_cells: 1 cells or macros in the notch u_tile_5
    check_floorplan FAIL macro_orientation: 16 macros, 1 in other orientations than R0 MX MY R180 u_delay_line.u_sram_b1_c0.u_ram:R90
    check_floorplan FAIL spine_bands: spine A 34.560 um, spine B -136.880 um, at least 25.0
    check_floorplan: 7 failed

``make top-early`` gives SIGNOFF PARTIAL with lock, placement (taps), sdc,
constrained and exceptions passing. Its configuration still names the views
of the placed tile, while the layout was built on those of the routed tile.

Not checked
-----------

The remaining overflow (145 tracks on 121 edges, every one with free tracks
under the router's layer adjustments) lies outside the spines: on M7 across
tiles 1, 3 and 7, where the outputs of the tiles above cross, and at the west
edge beside tile 1. Placement leaves 24 slew violations, the worst 673 ps
against 320 ps on the scan input of a reset synchronizer, for the repair
after the clock tree. No clock tree, detailed route or parasitics exist yet,
so the slacks use ideal clocks and placement estimates, and the tile views
and the SRAM's typical-only model make them estimates too. The pins on the
notch edges abut the notch's routing blockage, so their access has to be
confirmed by the detailed router. Static IR drop has not been run.
