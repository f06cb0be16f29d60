cpr_tile at 20 test phases
==========================

After the first synthesis the RTL was set to ``NUM_PHASES`` = 20, the top of
the accepted range, with the search rotation rounded. The tile flow ran again
unchanged from synthesis to placement, and the floorplan resized the tile from
the new netlist. The only flow change was in the pin regions: ``cost_out``
grew from 160 to 200 bits, so its two stretches now take the lower and upper
half of the bus instead of fixed bit ranges, and the floorplan stops if a
port falls in no region.

=============================  ===============  ===============
Figure                         16 phases        20 phases
=============================  ===============  ===============
Synthesized cells              15,524           17,745
Flip-flops                     1,864            2,104
Synthesized cell area          2,051.7 um2      2,334.8 um2
SLVT cells after synthesis     10.9%            5.7%
Die                            60.480 x 62.640  63.936 x 66.960
Start utilization              58.2%            58.3%
Cells after placement          16,374           18,707
SLVT cells after placement     16.9%            12.7%
Utilization after placement    64.7%            65.0%
Worst setup slack              -9.9 ps          +56.3 ps
Total negative slack           -9.9 ps          0
Worst hold slack               +6.4 ps          +6.4 ps
Scan chains                    2 x 932          2 x 1,052
Placed netlist against RTL     equivalent       equivalent
=============================  ===============  ===============

The worst path is still a derotator product, now from the phase index
(``index_16[0]``, R16) to ``g_lane[1].u_derotator.v[15]`` (R17) through 29
stages, 885 ps against 942 ps required. The endpoint that failed at 16
phases (``g_lane[7].u_derotator.u[15]``) now has 78 ps. Seven endpoints lie
within 70 ps, all in the derotator products.

.. image:: cpr_tile_place.png

The flops of the two phase-search units fill the north half, near the
``feed_`` and ``cost_out`` pins, and the derotators' flops the south half,
near the delayed lanes. The decoder sits at the south-east corner beside the
outputs. Combinational cells are drawn grey.

Not checked
-----------

No global routing was run, so there is no routing overflow or DRC figure.
Timing uses ideal clocks and placement estimates.
