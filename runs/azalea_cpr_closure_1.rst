Clean build to sign-off at both levels
======================================

This run is the project's sign-off: ``make signoff`` as one command, on a
fresh clone of commit ``78f5b3e`` with an empty build folder, at 4 layout
threads and 12 sign-off cores::

    make signoff THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

It rebuilt both levels to GDS with their views, ran the sign-off command on
the tile and then the top, and the project's own checks on the routed
levels, and gathered and read back the hand-off set. Every step passed
(runs "tile signoff 3" and "top signoff 3" in the runs table).

The whole run took 4,445 s (74 minutes). Each step's wall time, from the
run's own lines (``signoff: STEP passed in N s``):

==================  ========  ======================================================
Step                Time (s)  What it did
==================  ========  ======================================================
tile-gds            47        Tile from synthesis to GDS
tile-abstract       9         Tile's LEF and SS, TT and FF Liberty, one corner a session
top-gds             350       Top from synthesis to GDS against the tile's views
top-views           44        Top's LEF of the L and SS, TT and FF Liberty
tile-signoff        525       ``signoff run signoff/cpr_tile.toml``
top-signoff         3,351     ``signoff run signoff/azalea_cpr.toml``, 3,330 s of it
                              the DRC of 305 windows
four-state          1         Four-state simulation of the top's RTL
final-scan          30        Scan shift through the 17 top chains and both tile
                              chains of the final netlists
final-checks        41        Clock, flat timing, SLVT, drop and spine checks on
                              the routed levels
handoff             14        Hand-off set and manifest
handoff-check       33        Read-back of the hand-off set
==================  ========  ======================================================

Two DRC runs of further draws (``--seed 2`` and ``--seed 3``) ran beside the
top's sign-off on the same GDS, so its DRC took longer than it would alone.

Two earlier attempts did not get through
----------------------------------------

The first attempt passed ``--release`` with ``--record``, which the sign-off
refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Both sign-off steps stopped at once, and the checks that read their reports
failed with them. The other eight steps passed. The release runs now follow
the recorded run, from a commit that carries its record.

The second attempt (commit ``09e1932``) failed the top's crossing check::

    fail reset/rst_n: rst_n to u_reset_control.u_core_rst_sync.stage[0]: stage 1 of 2 (u_reset_control.u_core_rst_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[11], u_reset_control.u_core_rst_sync.stage[1]

Scan chain 11 ended on the core reset synchronizer's first stage. The
stitch script moves such a flop to the front of its part of a chain, but it
matched the name in its plain form (``stage[0]``), while the database keeps
the netlist's escaped brackets (``stage\[0\]``). The rule had never fired.
Removing the reset of the tile, the feeder and the pilot check (design review
DR-17) took one flop from the top, which moved the cuts between the 16 parts,
and the synchronizer came to lie at the end of part 11. The match now takes
both forms (commit ``78f5b3e``), and the run was stopped and started again
from an empty folder.

Sign-off
--------

Both levels gave SIGNOFF PASS with every check that applies passing::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS azalea_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. The top's
lines that carry its figures::

    PASS  slack        36 of 36 items passed, 381 s
    PASS  crossings    9 of 9 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 768 s
    PASS  ir           2 of 2 items passed, 1336 s
    PASS  drc          3 of 3 items passed, 3330 s
    PASS  goals        3 of 3 items passed, 0 s
            0.07884 ns (at least 0), u_pilot_check.symbol_i[59]$_DFF_P_/QN to u_pilot_check.g_phase[16].u_derotator.v[15]$_DFF_P_/D
            0.80457 % (at most 1.5), 5.63 mV at u_tile_5 (336.096, 128.877)
            1.4452e+05 (at most 1.4452e+05)

============================  ==============  ==============  ===============
Figure                        cpr_tile        azalea_cpr      Before (``721b6c1``)
============================  ==============  ==============  ===============
Setup slack, SS               +63.5 ps        +78.8 ps        +40.8, +81.7 ps
Hold slack, FF                +9.6 ps         +11.8 ps        +10.0, +13.1 ps
Static drop, worse rail       0.22%           0.80%           0.25%, 1.30%
Power, workload at TT         8.46 mW         158.3 mW        9.43, 169.5 mW
Cells after synthesis         17,962          44,935          17,745, 45,176
Cells placed and routed       19,472          72,097          19,340, 74,359
Die area                      4,281.2 um2     144,521.6 um2   the same
Coverage, lines and branches  100%, 100%      100%, 97.0%     100/100, 100/97.0
Mutants caught                30 of 30        30 of 30,       30 of 30 and 14
                                              20 of 20        of 17; 29 of 30
                                                              and 19 of 20
DRC beyond the stock classes  0 in 36 of 49   0 in 305 of     0, 0
                              windows         1,521 windows
============================  ==============  ==============  ===============

The tile's control draw was not judged: with the reset gone, the tile has no
control logic beyond the first draw ("control was not judged: the design has
none beyond the first draw"). Cells placed and routed count every cell of the
final DEF but taps, fill and macros; the sign-off's ``placed_cells`` gives
the same figure. The die areas meet the outline goals (4,282 and 144,522
um2).

The project's own checks on the same build all passed:

- scan shift through the 17 top chains (1,923 to 1,925 flops on ``clk``, 63
  on ``apb_pclk``, 30,843 in all) and both tile chains (1,052 and 1,051) of
  the final netlists: ``SCAN PASS`` for each level;
- the four-state simulation: ``FOUR-STATE PASS`` (880 vectors accepted, 862
  delivered, 23 APB transfers);
- the clock budgets: top insertion 341.0 ps at SS and 221.8 ps at FF against
  400, skew 24.4 and 29.3 ps against 30, tiles' spread 20.6 and 19.8 ps; tile
  insertion 166.2 and 97.9 ps against 200, skew 5.8 and 4.9 ps;
- flat timing, 96 PASS lines and no FAIL (below);
- the SLVT share: 11.0% in the tile, 2.2% in the top, 8.3% in all, against
  32%;
- the spine overflow: 0 tracks over in spine A and in spine B;
- the drop of both levels together: 0.22% + 0.80% = 1.02% against 3%.

Flat timing through the center
------------------------------

The requirements ask for each tile's worst slack through the center at both
corners. The flat check (``make check-flat``, part of ``make signoff``) reads
both final netlists with each tile copy's own parasitics, one corner a
session, and times the paths from a tile's cost registers into the center and
from the center into the tile's phase registers. Worst slack of either
direction, in ps:

=========  ========  ========  ========  ========
Tile       Setup SS  Hold SS   Setup FF  Hold FF
=========  ========  ========  ========  ========
u_tile_0   303.1     112.9     611.0     69.1
u_tile_1   492.5     71.0      721.1     33.9
u_tile_2   462.6     66.9      697.6     26.8
u_tile_3   514.8     65.9      728.1     29.5
u_tile_4   453.1     66.9      688.9     26.2
u_tile_5   352.6     79.6      645.4     34.9
u_tile_6   574.2     64.4      776.8     29.3
u_tile_7   399.9     75.0      628.8     26.9
=========  ========  ========  ========  ========

The least setup is tile 0's costs into the center at SS (303.1 ps), and the
least hold tile 4's at FF (26.2 ps). The whole flat design's worst paths lie
inside the tiles: +55.7 ps setup at SS and +9.7 ps hold at FF, the latter
0.1 ps above the tile's own sign-off figure. The report
(``build/azalea_cpr/checks/7_final_flat_timing.rpt``) splits each tile's
figures by direction and gives the paths between neighboring tiles.

Supply drop at the tiles
------------------------

The tiles draw their current only through the via stacks from the M9 straps
to their own M6 straps. With the 21.6 um M9 pitch, tiles 2 and 3 got two
whole VSS straps and the other tiles three, and tiles 2 and 3 read 9.14 mV on
VSS against the top's 10.5 mV. The power grid script now searches the pitch
and offset that give every tile four whole straps of each rail and no cut
one, with the most room to the ends of their M6 straps: 14.16 um at 12.8 um,
with 5.2 um to spare (commit ``34aaae6``). Every tile now has 48 stacks of
each rail.

Drop at each tile's supply pins, from the sign-off's voltage files (the
``u_tile_N`` rows of ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), in
mV at 0.7 V. Before is "top signoff 2" on the build of ``721b6c1``:

=========  ==========  ==========  ==========  ==========
Tile       VDD before  VDD after   VSS before  VSS after
=========  ==========  ==========  ==========  ==========
u_tile_0   5.03        4.60        3.22        5.63
u_tile_1   5.03        4.60        3.22        5.63
u_tile_2   8.15        5.63        9.14        4.69
u_tile_3   8.15        5.63        9.14        4.69
u_tile_4   7.73        4.68        4.89        5.63
u_tile_5   5.77        5.63        8.21        4.61
u_tile_6   7.72        4.69        4.86        5.63
u_tile_7   5.77        5.63        8.21        4.61
=========  ==========  ==========  ==========  ==========

The worst point is now 5.63 mV (0.80%) on either rail, against 9.14 mV
(1.30%), and every tile lies between 4.60 and 5.63 mV, against 3.22 to 9.14
mV. The margin against the top's 10.5 mV is 4.9 mV. The tiles draw 8.46 mW
each in this run against 9.43 mW before. A run of the grid, power and drop
groups alone on the layout with the new straps but before the reset removal,
with the tiles still at 9.43 mW, read 5.12 to 6.27 mV at the tiles on both
rails. The straps account for the fall from 9.14 to 6.27 mV, and the tiles'
lower power for the rest.

Delay cells by path class
-------------------------

``make delay-cells CHECK_STAGE=7_final`` on the clean build classes every
delay cell (the kit's ``HB`` cells and the buffers that hold repair names
``hold``) by the worst hold path through it at FF in the functional mode.
The method and the reference build's table are in
``azalea_cpr_closure_1_analysis.rst``.

The top holds 14,579 delay cells (11,470 ``HB`` cells and 3,109 hold
buffers), against 16,202 on the reference build, and each tile 461 hold
buffers, against 495::

    Class                               HB     BUF   Cells   Area um2 Path ends
    SRAM inputs                       1134     400    1534     114.57      1047
    Scan links                        3870    1715    5585     395.53      3147
    Input ports, zero min delay       3358     175    3533     265.66      1041
    Tile ports, into a tile              0       3       3       0.22         3
    Tile ports, out of a tile         1335      24    1359      90.38       468
    Other register to register        1773     788    2561     173.41      1190
    No hold path in this mode            0       4       4       0.32         0
    Total                            11470    3109   14579    1040.09

    Class                             Launch   Capture Hold time    Required Delay cells  Other data    Slack    Least
    SRAM inputs                        198.6     224.9      50.0        79.7        69.9        56.7     46.9     25.9
    Scan links                         194.4     223.5       6.6        33.8        30.7        37.3     34.2     19.2
    Input ports, zero min delay        193.8     218.9       5.5        38.5        75.0         5.1     41.6     14.7
    Tile ports, into a tile            190.0     131.8      65.9        13.5        10.7        36.4     33.6     33.1
    Tile ports, out of a tile          105.2     222.7       6.6       129.2        51.3       146.4     68.4     40.4
    Other register to register         194.0     226.2       6.2        39.3        32.1        45.2     38.0     21.1

In each tile, 425 of the 461 buffers sit on its input ports and 36 on scan
links.

Only the SRAM inputs come from a clock arrival that the tree places: the
SRAMs' clock pins capture about 26 ps after the feeding registers launch,
and each SRAM asks for 50 ps of hold. We built the top once with each SRAM's
clock buffer fed one level higher in the tree (``sram_clock_lead`` 1 instead
of 0), on the layout with the new M9 pitch and before the reset removal. At
global route it had 466 fewer hold cells (10,525 against 10,991) and 248 um2
less cell area, about 3% of the delay cells and 0.6% of the top's cells, but
the route stage stopped on one gcell edge over its capacity by one track::

    route: congestion map of 666 x 666 gcells on M2-M7, usage at most 106.2% of capacity, 1 gcells over
    Error: route.tcl, 162 route: global route overflows on 1 gcell edges

Since the gain is small and the clean run was already under way, the tree
is unchanged and this stays open. The input ports and scan links need their
cells for reasons the tree does not set: a zero minimum input delay against
the clock insertion, and bare flop-to-flop links.

Hand-off set
------------

``make handoff handoff-check`` gathered the views of this build and read
them back (``handoff_readback_1.rst`` describes the checks):

    PASS manifest: 11 of 11 views present with their checksums
    PASS ports lef=netlist: 31 ports, 2321 bits, 0 differ
    PASS ports lef=liberty FF: 31 ports, 2321 bits, 0 differ
    PASS pin_places: 2321 pins against 9 regions, 0 off their edge, stretch, layer or track
    PASS notch lef: 26 OBS and 2375 PIN shapes on 13 layers (LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP), 0 in the notch
    PASS notch gds flat: 0 shapes of any cell in the notch
    PASS link SS: 2 instances of azalea_cpr (u_x u_y), 4640 ports on the pair
    PASS insertion SS: model 331.2 ps, routed top 327.2 ps, +4.0 ps, limit 5 ps
    PASS insertion FF: model 207.3 ps, routed top 209.7 ps, -2.4 ps, limit 5 ps

Every line of the read-back passed (the full list is in the run's log). The
fast model's insertion now follows the routed top, since the view sessions
load the tiles' views of their own corner; on the reference build it was
32.4 ps over. The LEF leaves Pad free and states ``SYMMETRY X Y``, and the
GDS draws the outline as the L with no blockage marker in the notch.

Release
-------

The release runs read the same build from commit ``07c5cde``, which adds
only this run's record (``runs/signoff.csv``) to ``78f5b3e``, each with its
own output folder (runs "tile release 1" and "top release 1")::

    signoff run signoff/cpr_tile.toml --release -j 4
    signoff run signoff/azalea_cpr.toml --release -j 8

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS azalea_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure matched the record. Commit ``07c5cde`` carries the tag
``v1.0``.

Pictures
--------

The routed pictures of both levels (``azalea_cpr_route.png``,
``cpr_tile_route.png``) and the spine's congestion picture
(``azalea_cpr_spine_congestion.png``) in this folder were drawn from this
build (``make top-route-image tile-route-image top-spine-image``). The
congestion map reads at most 100.0% of capacity (blocked tracks only) and 0
gcells over, spine A at most 86.7% and spine B at most 84.7%.

Not checked or open
-------------------

- The DRC reads 305 of the die's 1,521 windows in each draw. Further draws
  are in ``drc_draws_1.rst``.
- The SRAMs' timing and power rest on their typical-only view and the
  assumed 2.5 mW, so every SRAM-bound figure is an estimate.
- The SRAM clock's place in the tree (the delay cells above) was tried once
  and not changed.
- The top's clock skew at FF is 29.3 ps against our own 30 ps budget, the
  least margin of the project's checks.
- No design above has placed the LEF; the read-back links the Liberty with
  two instances in a timing session only.
