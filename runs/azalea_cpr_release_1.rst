Release 1.1: clean build and release runs
=========================================

This run signs off release 1.1: ``make signoff`` as one command, on a fresh
clone of commit ``e4d14eb`` with an empty build folder, at 4 layout threads
and 12 sign-off cores::

    make signoff THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

It rebuilt both levels to GDS with their views, ran the sign-off command on
the tile and then the top, the project's own checks on the routed levels,
and gathered and read back the hand-off set (runs "tile signoff 6" and "top
signoff 6"). All 13 steps passed in 5,307 s::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS azalea_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 13 passed, 0 failed, 5307 s

``e4d14eb`` differs from the candidate of the first clean build of 1.1
(``6248008``, runs/azalea_cpr_recovery_1.rst) by the power recovery in the
top's ECO stage, the read-back of the model's clock insertion (below) and an
empty pending list. The tile's layout and every figure of its sign-off are
those of that build.

==================  ========  ======================================================
Step                Time (s)  What it did
==================  ========  ======================================================
tile-gds            64        Tile from synthesis to GDS
tile-abstract       10        Tile's LEF and SS, TT and FF Liberty, one corner a session
top-gds             634       Top from synthesis to GDS against the tile's views
top-views           49        Top's LEF of the L and SS, TT and FF Liberty
tile-signoff        760       ``signoff run signoff/cpr_tile.toml``, DRC 593 s
top-signoff         3,616     ``signoff run signoff/azalea_cpr.toml``, DRC 3,594 s
four-state          1         Four-state simulation of the top's RTL
final-scan          22        Scan shift through the 17 top chains and both tile
                              chains of the final netlists
final-equiv         30        Proofs of both final netlists against their RTL
final-checks        44        Delay cells, clocks, flat timing, SLVT, drop and spine
handoff             12        Hand-off set and manifest
handoff-check       38        Read-back of the hand-off set
handoff-check-bad   27        The read-back seen failing on a pin moved into the
                              notch and on an SRAM clock 10 ps late
==================  ========  ======================================================

Targets against 1.0
-------------------

Release 1.0 is the clean build of ``78f5b3e`` (runs "tile signoff 3" and
"top signoff 3"). Figures by the sign-off unless the row names our own check.

=====================================  ===========  ===========  ===========  ===========  ==================
Figure                                 Tile 1.0     Tile 1.1     Top 1.0      Top 1.1      Target of 1.1
=====================================  ===========  ===========  ===========  ===========  ==================
Delay cells (own check)                461          171          14,579       3,994        230; 7,289
Delay cells' area (um2, own)           39.2         14.9         1,040.1      342.6
Delay cells' power at TT (mW)          0.142        0.052        3.550        1.339
Cell area (um2)                        2,646.5      2,621.8      10,133.6     9,431.6      top 9,750
Placed and routed cells                19,472       19,170       72,097       62,934
Power at TT, workload run (mW)         8.463        8.375        158.28       156.47       8.46; 156.5
Clock power at TT (mW)                 0.765        0.833        8.10         8.17
Setup slack at SS (ps)                 +63.5        +89.7        +78.8        +8.3         met
Hold slack at FF (ps)                  +9.6         +8.3         +11.8        +7.4         met
Skew at SS and FF (ps, own)            5.8, 4.9     5.7, 5.9     24.4, 29.3   28.3, 28.6   30 with margin
Clock insertion at SS (ps, own)        166.2        175.4        341.0        348.9        200; 400
Static drop                            0.22%        0.20%        0.80%        0.80%        1.5% a level
=====================================  ===========  ===========  ===========  ===========  ==================

The delay cells' power is the sign-off's power of each of those instances in
the workload run at TT, summed by ``scripts/delay_cell_power.py`` from the
class list of ``scripts/delay_cells.tcl``. Both were run on this build and on
1.0's after the builds, with the scripts of the release commit; the counts
they gave equal the builds' own reports. The tile's skew leaves out its 166
input registers, which the tree builds 30 ps ahead (23.7 to 28.9 ps at SS,
13.0 to 18.1 ps at FF), and the clock check names them and their window. The
sign-off's own ``clock_skew_ns``, which counts every register, reads 31.3 ps
in the tile and 28.7 ps at the top. The top's SRAMs come 20.7 to 43.8 ps
ahead of its registers' mean at SS by design.

Classes of hold path
--------------------

Delay cells by the class of the worst hold path through them, at FF, from
``make delay-cells`` on each build. Slack is the mean over the path ends of
the class, and the clock offset is the mean capture arrival less the mean
launch arrival (ps):

==============================  ======  ======  =========  =========  ======  ======  ======  ======  ======  ======
Class                           Cells   Cells   Area um2   Area um2   Power   Power   Slack   Slack   Offset  Offset
                                1.0     1.1     1.0        1.1        mW 1.0  mW 1.1  1.0     1.1     1.0     1.1
==============================  ======  ======  =========  =========  ======  ======  ======  ======  ======  ======
Top: SRAM inputs                1,534   1,158   114.6      91.0       1.211   0.717   46.9    45.3    26.3    19.3
Top: scan links                 5,585   13      395.5      0.9        0.804   0.003   34.2    23.8    29.1    32.4
Top: input ports                3,533   2,244   265.7      209.3      0.890   0.497   41.6    35.5    25.1    30.8
Top: tile ports, into a tile    3       0       0.2        0          0.000   0       33.6    -       -58.2   -
Top: tile ports, out of a tile  1,359   41      90.4       2.6        0.103   0.002   68.4    33.8    117.5   120.0
Top: other register paths       2,561   536     173.4      38.7       0.541   0.119   38.0    21.1    32.2    28.2
Top: no hold path               4       2       0.3        0.15       0.000   0.000   -       -       -       -
Tile: scan links                36      9       2.7        0.8        0.006   0.002   20.9    16.4    15.6    22.9
Tile: input ports               425     157     36.5       13.6       0.136   0.050   14.3    12.5    14.8    0.3
Tile: other register paths      0       5       0          0.5        0       0.000   -       13.4    -       29.4
==============================  ======  ======  =========  =========  ======  ======  ======  ======  ======  ======

At the top the input port class counts the top's input ports (zero minimum
input delay); in the tile the tile's ports. The input ports keep most of
what is left at the top: their registers stay at the mean arrival, and the
smallest delay cell gives about 20 ps, so an end that misses the 10 ps margin
by a little ends well above it. The tile's input registers, built ahead,
capture level with their launch (0.3 ps). The SRAM inputs keep the SRAMs'
own 50 ps hold.

Hand-off read-back
------------------

The read-back of the first clean build held the midway of the top model's
clock insertion to the routed registers' mean and failed at SS by 10.6 ps.
The model's clock tree paths span every sink behind the pin, from the
earliest SRAM clock pin to the tiles' latest register, and the SRAMs are
clocked ahead on purpose, so that midway is no register mean; the line also
left out the clock's 3.9 ps to the macro's pin. The read-back now holds the
model's early end to the routed earliest sink and the model's span over
every routed register, and times every port budget twice, from the model's
midway and from the registers' mean. On this build::

    PASS insertion SS early: model 287.9 ps with the pin, routed earliest sink 290.0 ps (8 SRAM clock pins from 290.0 ps, 13956 registers from 320.6 ps), -2.1 ps, limit 5 ps
    PASS insertion SS span: model 287.9 to 366.2 ps with the pin, routed registers 320.6 to 348.9 ps
    handoff_timing SS: the registers' mean, 333.8 ps, lies 329.9 ps after the pin, +6.7 ps from the model's midway
    PASS insertion FF early: model 184.1 ps with the pin, routed earliest sink 187.9 ps (8 SRAM clock pins from 187.9 ps, 13956 registers from 202.5 ps), -3.8 ps, limit 5 ps
    handoff_timing FF: the registers' mean, 212.2 ps, lies 209.9 ps after the pin, +2.4 ps from the model's midway

Every budget line passed from both references; the least slack is the APB
hold at FF, 11.5 ps, and on ``clk`` the ``fs_`` hold at FF, 17.5 ps from the
midway and 19.8 ps from the mean. ``handoff-check-bad`` moved the earliest
SRAM clock in a copy of the clock report 10 ps later, and the read-back
failed as it must::

    FAIL insertion SS early: model 287.9 ps with the pin, routed earliest sink 300.0 ps (8 SRAM clock pins from 300.0 ps, 13956 registers from 320.6 ps), -12.1 ps, limit 5 ps

The integration notes tell the DSP to balance the macro by its registers'
mean and give both figures.

Release
-------

The release runs read the same build from commit ``f81cee3``, which adds
this run's record (``runs/signoff.csv``) and the pricing of the delay cells
by class to ``e4d14eb``, each with its own output folder, side by side
(runs "tile release 2" and "top release 2", 1,450 s and 3,258 s)::

    signoff run signoff/cpr_tile.toml --release -j 4 --out build/release/cpr_tile
    signoff run signoff/azalea_cpr.toml --release -j 11 --out build/release/azalea_cpr

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS azalea_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure matched, and the top's ``levels`` check read the
tile's report of the recorded run. Commit ``f81cee3`` is release 1.1.

Pictures
--------

The routed pictures of both levels (``azalea_cpr_route.png``,
``cpr_tile_route.png``) and the spine's congestion picture
(``azalea_cpr_spine_congestion.png``) in this folder were drawn from this
build (``make top-route-image tile-route-image top-spine-image``). The
congestion map reads at most 100.0% of capacity (blocked tracks only) and 0
gcells over, spine A at most 90.0% (mean 20.4%) and spine B at most 81.9%
(mean 24.0%).

Weak points and what was not checked
------------------------------------

* The power recovery spent the top's setup margin. The sign-off reads
  +8.3 ps at SS (1.0: +78.8 ps); the flow's own extraction reads +0.03 ps,
  and our flat timing of the whole top 0.0 ps at SS (it passes at zero). The
  power goal is met by 0.03 mW.
* The DRC reads a fifth of the die's windows in each draw, as in 1.0; no
  further draw ran on this layout.
* SRAM-bound timing, power and drop rest on the SRAM's typical-only view
  and its assumed 2.5 mW, so they are estimates.
* Flat timing through the center keeps at least 16.1 ps of hold at FF
  (``u_tile_2``), against 26.2 ps in 1.0, and the tile's own hold slack at
  FF is +8.3 ps against +9.6 ps.
* The top's clock skew at FF keeps 1.4 ps of our 30 ps budget.
* No design above has placed the LEF; the read-back is our own model of
  the DSP's use.
