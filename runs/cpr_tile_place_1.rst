cpr_tile, first floorplan and placement
=======================================

This run takes the first tile netlist (``NUM_PHASES`` = 16) through
floorplan, scan swap, power grid and placement (``make tile-place``), and
fixes how the tile's outline and pins are derived. The tile at 20 phases
follows in the second placement.

Size
----

The plan asks for 58% starting utilization, counted as the synthesized cell
area over the core. With 2,051.7 um2 of cells the core needs 3,537 um2, a
square of 59.5 um. A 1.08 um margin (20 sites, 4 rows) keeps the rails and
straps off the die edge.

The die is held to steps of 1.728 um in x and 2.16 um in y, so that mirrored
copies of the one tile LEF stay on the top's tracks and rows. 1.728 um is the
least common multiple of the site (0.054 um) and the M3, M5 and M7 pitches
(0.036, 0.048 and 0.064 um), and 2.16 um that of the row (0.27 um) and the M4
pitch (0.048 um). Of the heights next to a square, the floorplan keeps the size
whose utilization lands closest to 58%:

==================  ====================  =====================
Item                Width                 Height
==================  ====================  =====================
Die                 60.480 um (35 steps)  62.640 um (29 steps)
Core                58.320 um             60.480 um
==================  ====================  =====================

This gives a core of 3,527 um2 and a starting utilization of 58.2%. The tile
is smaller than the plan's 75 um first guess, which leaves the top more room
in its channels and spine.

Pins
----

One LEF serves all eight tiles, and only mirrors keep the layer directions, so
a tile can't be turned from group A's frame (spine east, SRAMs south) into
group B's (spine north, SRAMs west). The pins are therefore set about the
corners that both groups share in their own frame: the spine buses at the
north-east corner, the delay lanes at the south-west corner and the outputs on
the south edge. Pins are on M4 along the left and right edges and on M5 along
the top and bottom, with 2 um kept free at each corner.

=======  ==========  ================================================
Edge     Stretch     Ports
=======  ==========  ================================================
bottom   3 to 45%    ``delay_symbol_i``, ``_q`` bits 0 to 31 (lanes 0 to 3)
bottom   52 to 97%   ``out_symbol_i``, ``out_symbol_q``, ``out_quadrant``
left     3 to 22%    ``delay_symbol_i``, ``_q`` bits 32 to 63 (lanes 4 to 7)
left     25 to 34%   ``link_quadrant_in``, then ``scan_in``
left     48 to 60%   ``clk``, then ``rst_n`` and ``scan_en``
right    25 to 34%   ``link_quadrant_out``, then ``scan_out``
right    38 to 48%   ``phase_*``
right    52 to 97%   ``cost_out`` bits 80 to 159 (phases 8 to 15)
top      30 to 48%   ``feed_*``
top      52 to 97%   ``cost_out`` bits 0 to 79 (phases 0 to 7)
=======  ==========  ================================================

The link and scan ports sit at the same heights on the left and right edges,
so tiles side by side chain without a jog.

Scan
----

After the floorplan all 1,864 ``DFFHQN`` flops became ``SDFH`` flops of the
same drive, keeping their names and nets. After the first global placement
they were cut into two bands of 932 flops, south and north, and each band was
stitched in columns of 5 um, west to east. Equivalence with the RTL was proved
on the placed netlist with ``scan_en`` held low.

Results
-------

The placed tile is timed at SS with 5% derates, 30 ps setup and 8 ps hold
uncertainty, ideal clocks and placement parasitics.

=============================  ================  ==============================
Figure                         Result            Target
=============================  ================  ==============================
Worst setup slack              -9.9 ps           -50 ps or better
Total negative slack           -9.9 ps           
Failing endpoints              1                 
Worst hold slack               +6.4 ps           
Cells (taps aside)             16,374            
Taps and endcaps               674               
Port buffers                   478               
SLVT cells                     2,763 (16.9%)     at most 32%
Cell area (with taps)          2,284 um2         
Utilization after placement    64.7%             at most 70%
Scan chains                    2 x 932 flops     2
=============================  ================  ==============================

Timing-driven placement added 1.6% of area. The port buffers are SLVT, which
takes the SLVT share from 10.9% to 16.9%.

The one failing endpoint is in lane 7's derotator, from the sign bit of the
delayed lane into its product:

::

    Startpoint raw_i[63] (R16), endpoint g_lane[7].u_derotator.u[15] (R17)
     131.5   131.5 ^ raw_i[63] QN (SDFHx1)      fanout 12, slew 181
     117.9   249.4 v _23523_ (INVx1)            fanout 14, slew 158
     ...     17 more stages, 11 of them full adders
      42.0   957.2 v _23993_ (XNOR2x2)
    required 947.3, slack -9.9

A quarter of the path is the sign bit's two weak drivers, each with a fanout
above 10, so it is a sizing matter for the later timing repair and not an RTL
path. The next seven endpoints are within 30 ps, all in the derotator products.

Ports
-----

The in-tile part of the port paths is short against its 370 ps. The
``feed_advance`` path to the clock gate's enable arrives 59 ps after its input
delay, and the slowest output (``cost_out[159]``) leaves its register 156 ps
after the clock.

Not checked
-----------

No global routing was run, so there is no routing overflow or DRC figure yet.
Timing uses ideal clocks and placement estimates. Hold in ``shift`` (ideal
clocks) is +6.4 ps as well, but the clock tree will change both modes.
