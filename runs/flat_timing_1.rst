Flat timing of the routed levels
================================

This run reads the routed top and the routed tile (``7_final``) as one flat
design, with the parasitics that each level's final stage extracted, the
tile's read once for every copy under its instance path, and the top's
constraints (``make check-flat CHECK_STAGE=7_final``, 32 s). It answers the
requirement to report every tile's worst slack through the center at both
corners. The layouts are those of commits ``d0a9203`` (tile) and ``ec1398d``
(top).

Paths through the center are those from a tile's ``cost_out`` registers into
the center's registers, and from the center's registers into a tile's
``phase_`` input registers. The tile-to-tile columns are the neighbor links,
which tile 7 does not have, since its link to tile 0 passes a register of the
top. Slacks in ps, all passing:

========  ========  ========  ========  ========  ============  ============
Tile      Setup SS  Hold SS   Setup FF  Hold FF   Tile to tile  Tile to tile
                                                  setup SS      hold FF
========  ========  ========  ========  ========  ============  ============
u_tile_0  252.8     146.7     590.3     76.7      512.0         111.8
u_tile_1  424.4     79.3      686.6     37.4      624.8         84.1
u_tile_2  399.8     70.6      664.4     27.9      540.8         120.0
u_tile_3  493.1     80.7      707.8     29.4      556.6         97.2
u_tile_4  374.9     60.2      645.4     29.7      696.7         50.5
u_tile_5  482.4     60.4      669.5     28.1      490.9         146.9
u_tile_6  571.0     63.4      764.5     27.8      593.4         118.0
u_tile_7  436.3     58.6      670.3     33.7      none          none
========  ========  ========  ========  ========  ============  ============

Over the whole flat design the worst paths lie inside the tiles::

    PASS flat_setup azalea_cpr SS: 32.9 ps, u_tile_6/index_16[1] -> u_tile_6/g_lane[0].u_derotator.v[16]
    PASS flat_hold azalea_cpr FF: 10.4 ps, u_tile_1/u_bps_cost_1.cost[86] -> u_tile_1/cost_out[1]/SI

Tile 0 has the least setup margin through the center, since its costs travel
from the far end of the north-west arm to the inner corner. The flat hold of
10.4 ps is a scan link inside tile 1, which the tile's own sign-off read at
10.0 ps. Both agree with the levels' own sign-off within a picosecond, so the
tile's views carry its timing faithfully into the top.
