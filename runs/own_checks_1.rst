Project checks on the placed levels
===================================

This is the first run of the project's own checks, the targets that the
sign-off command does not measure. We ran ``make checks`` on the placed
databases of both levels (``CHECK_STAGE`` = ``4_place``), with the top at the
380.16 um bounding box, from placement stamps ``3ce81e5a`` (tile) and
``cdb23af9`` (top). The whole run took 39 s, of which flat timing took 19 s
and the spine's global route 14 s. Each tool session ran on 4 threads, and
flat timing peaked at 1.6 GB.

At placement neither level has a clock tree, so every clock figure fails, and
flat timing runs on ideal clocks and placement estimates. The slacks below say
where the paths through the center stand, not whether they will close. The
clock limits are our own, since the specification gives none, and the
Makefile's checks block derives them.

Results
-------

=====================  ==========================  =================  =======
Check                  Figure                      Placed             Limit
=====================  ==========================  =================  =======
``check-slvt``         SLVT share, tile            11.9% of 18,722    32%
                       SLVT share, top             3.1% of 58,542     32%
                       SLVT share, all             9.4% of 208,318    32%
``check-clocks``       Skew, insertion, spread     no clock tree      ours
``check-flat``         Worst setup, SS             +53.5 ps           0
                       Worst hold, SS              +11.1 ps           0
                       Worst setup, FF             +326.7 ps          0
                       Worst hold, FF              -6.4 ps            0
``check-ir``           Drop, tile and top          no report          1.5%, 3%
``check-spine``        Overflow in spine A         0 tracks           0
                       Overflow in spine B         1 track            0
=====================  ==========================  =================  =======

Paths through the center, the worse of cost to center and center to phase, in
ps. Tile 7 has no path into another tile in one cycle, since its link to tile 0
passes a register of the top.

========  =======  ======  =======  ======  ============  ============
Tile      Setup    Hold    Setup    Hold    Tile to tile  Tile to tile
          SS       SS      FF       FF      setup SS      hold FF
========  =======  ======  =======  ======  ============  ============
u_tile_0  310.6    211.6   592.3    129.8   594.6         163.9
u_tile_1  572.1    82.4    731.5    41.2    752.1         88.6
u_tile_2  507.2    81.6    705.0    40.4    616.8         141.2
u_tile_3  625.9    73.9    786.9    34.9    627.8         145.1
u_tile_4  510.6    89.7    713.7    46.3    797.3         57.0
u_tile_5  521.1    72.0    688.8    33.7    582.6         160.4
u_tile_6  636.8    84.4    791.0    42.3    670.2         109.6
u_tile_7  302.1    67.0    556.9    31.2    none          none
========  =======  ======  =======  ======  ============  ============

The tiles at the far ends of the L have the least margin. The costs of tiles
0 and 7 take over 600 ps
through a chain of repeaters to ``center_cost``, while every other tile keeps
more than 500 ps at SS in both directions. Hold through the center is 31 ps at
its worst, at tile 7 in FF.

Failures
--------

The flat hold miss at FF is a path of the top itself, from the feeder's write
register into an SRAM::

    FAIL flat_hold azalea_cpr FF: -6.4 ps, u_feeder.write_symbol_q[109]$_DFF_P_/QN
         -> u_delay_line.u_sram_b0_c0.u_ram/wd_in[237]

The SRAM asks for 50 ps of hold, and the top's placement repairs setup only,
so this is left to hold repair after the top's clock tree.

The overflow in spine B is one gcell at (233.1, 164.2) um, with 24 wires on
23 tracks. It lies over the north-west corner of tile 4 and straddles the
band's south edge, and its wires are tile 4's costs on their way west to the
center. The check counts every gcell that overlaps a band. The whole die
showed 111 such gcells, over by 135 tracks in all, and the router reported
free tracks beyond the adjusted capacity at every one of them. The trial route
of the placement stage, on the same database, found 121 gcells over the die
and none in either band, and 103 of its gcells are among ours. So a single
gcell at the band's edge comes and goes between two routes of one placement,
and we have not found out which setting of the two sessions differs. A second
run of ``check-spine`` on the next placement of the top (stamp ``8cc2a0a0``)
gave the same figures.

The IR check found no figure. The tile's sign-off run was in progress and had
emptied its folder, and the top's last sign-off run left out ``ir``. Before
that tile run started, the same script read 0.25% for the tile against its
1.5% share.

Tile at its final stage
-----------------------

The tile has reached its final stage, so we also ran the tile's checks there
(``CHECK_STAGE_cpr_tile=7_final``), with its own extraction as parasitics.

=====================  ==============  ==============  =======
Figure                 Placed          Final           Limit
=====================  ==============  ==============  =======
Cells                  18,722          19,340
SLVT share             11.9%           10.9%           32%
Skew, SS               no tree         8.7 ps          30 ps
Skew, FF               no tree         7.2 ps          30 ps
Insertion, SS          no tree         173.2 ps        200 ps
Insertion, FF          no tree         101.1 ps        200 ps
=====================  ==============  ==============  =======

The cell and SLVT counts equal those of the tile's final report, and the mean
arrival at SS (166.6 ps) is within 1 ps of the sign-off's ``clock_latency_ns``.

Seen to fail
------------

Each check was seen to fail through its make target, on the real databases
where they miss and on bad inputs in a scratch build folder (``BUILD``
pointing there). None of the bad inputs is kept.

================  ===========================================  ==========================================
Check             Input                                        Result
================  ===========================================  ==========================================
``check-slvt``    Every second LVT cell of the tile made SLVT  FAIL tile 55.9%, all 41.1%
``check-slvt``    Tile DEF cut inside ``COMPONENTS``           FAIL, 4714 components read of 19444
``check-clocks``  Placed databases                             FAIL, no clock tree, at both levels
``check-clocks``  Final tile, insertion limit set to 150 ps    FAIL, 173.2 ps at SS
``check-clocks``  Final tile with a cut SPEF                   stops with the timer's SPEF error, exit 1
``check-flat``    Placed databases                             FAIL flat hold at FF, -6.4 ps
``check-flat``    Placed tile database missing                 stops, database missing, exit 1
``check-ir``      Reports with 1.8% and 1.4%                   FAIL tile share, FAIL sum 3.20%
``check-ir``      A cut report and one without the figure      FAIL, both levels and the sum
``check-spine``   Placed top                                   FAIL spine B, 1 track
``check-spine``   Top database missing                         stops, database missing, exit 1
================  ===========================================  ==========================================

Not checked
-----------

The top has no clock tree yet, so its skew, insertion delay and the spread of
the tiles' register arrival have not been measured. That part of the clock
check, and flat timing with propagated clocks, ran only on a copy of the top
marked as built, which proves that the steps run and nothing about the
figures.

A global route of a routed top has not been tried. The SPEF of a port net
was checked once to be the sum of both levels' parts (6.16 fF, of which
0.21 fF inside the tile), not for every net. About 1,980 drivers had no
parasitics at placement. They are outputs that drive nothing (the adders'
unused carry outputs), the ``scan_en`` buffer tree, which is constant in the
functional mode, and a few ports. The flat check lists them in
``checks/4_place_unannotated.txt``.
The IR sum adds each level's worse rail, not VDD and VSS apart.
