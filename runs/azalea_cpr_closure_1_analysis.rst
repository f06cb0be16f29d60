Flat timing at both corners, and the top's delay cells
=======================================================

Both analyses read the routed levels of commit ``721b6c1`` (the layouts that
the top's sign-off passed, ``7_final`` of both levels) and rebuild nothing.
They were run as ``make check-flat delay-cells CHECK_STAGE=7_final``.

Flat timing through the center
------------------------------

The flat check already timed both corners, but it kept only the smaller
slack of a tile's paths into and out of the center, and the README and the
sign-off record quoted setup at SS and hold at FF alone. The check now opens
its report with every tile's worst setup and hold slack through the center
at both corners, then lists each corner by direction, and gives a PASS or
FAIL line to every direction, check and corner (96 lines). The paths are
those the check always took: from a tile's ``cost_out`` registers into the
center's registers, and from the center's registers into the tile's
``phase_`` input registers.

Each corner is now timed in a session of its own, as the sign-off does, with
the SPEF read for that corner alone. Every slack through the center and
between tiles came out as it did with both corners in one session. The one
figure that moved is the flat setup at FF on an FEC output, whose budget
counts from the mean clock arrival: 303.3 ps with both corners loaded and
307.7 ps with the fast corner alone. The check takes 51 s at 4 threads,
against 33 s before.

Slacks in ps, all passing::

    Tile         Setup SS    Hold SS   Setup FF    Hold FF
    u_tile_0        300.3      156.4      600.9       78.4
    u_tile_1        430.5       64.8      694.4       33.4
    u_tile_2        425.2       59.2      682.2       28.1
    u_tile_3        480.6       62.3      710.7       28.7
    u_tile_4        379.8       67.4      631.9       28.2
    u_tile_5        469.7       73.2      658.8       29.9
    u_tile_6        573.0       58.1      763.5       28.1
    u_tile_7        397.3       82.7      651.2       30.9

By direction, the least setup through the center is tile 0's costs into the
center (300.3 ps at SS), and the least hold is the costs of tiles 2 and 6
into the center (28.1 ps at FF). Out of the center, hold at FF is at least
30.9 ps (tile 7) and setup at SS at least 379.8 ps (tile 4).

=========  ========  =========  =======  ========  ========  =========  =======  ========
Tile       SS setup  SS setup   SS hold  SS hold   FF setup  FF setup   FF hold  FF hold
           in        out        in       out       in        out        in       out
=========  ========  =========  =======  ========  ========  =========  =======  ========
u_tile_0   300.3     402.5      171.5    156.4     600.9     649.7      96.7     78.4
u_tile_1   546.6     430.5      64.8     132.6     729.3     694.4      33.4     56.9
u_tile_2   526.8     425.2      59.2     161.6     728.7     682.2      28.1     68.1
u_tile_3   631.2     480.6      62.3     101.8     792.5     710.7      28.7     44.0
u_tile_4   491.6     379.8      67.4     153.1     712.7     631.9      28.2     74.0
u_tile_5   533.9     469.7      73.2     101.3     740.8     658.8      29.9     49.4
u_tile_6   636.3     573.0      58.1     107.5     787.7     763.5      28.1     39.6
u_tile_7   397.3     508.1      82.7     88.0      651.2     717.2      41.9     30.9
=========  ========  =========  =======  ========  ========  =========  =======  ========

To see the check fail, we ran it once with a copy of the top's functional
SDC that added 700 ps of setup and 120 ps of hold uncertainty
(``azalea_cpr_SDC_FUNC`` set on make's command line to a file outside the
repository). It gave 61 FAIL lines over both corners and exited 1::

    FAIL center_in_setup u_tile_0 SS: -369.7 ps
    FAIL center_in_hold u_tile_2 SS: -52.8 ps
    FAIL center_in_setup u_tile_0 FF: -69.1 ps
    FAIL center_out_hold u_tile_0 FF: -33.6 ps
    flat_timing azalea_cpr: 61 failed

Delay cells by path class
-------------------------

The top's final cell report counts 11,802 delay cells, which are the kit's
``HB1xp67`` to ``HB4xp67``. Hold repair also inserts plain buffers
(``BUFx2`` and ``BUFx4``), and it names every cell it adds ``hold<number>``.
The report ``make delay-cells`` counts both, that is every ``HB*xp67`` cell
whatever its name, and every ``hold<number>`` buffer. Of the ``HB`` cells,
664 are the buffers on the top's input ports, which repair resized to delay
cells. That gives 16,202 cells
at the top, 22% of its 74,359, and 495 in the tile.

Each cell takes the class of the worst hold path through it, in the
functional mode at FF with the level's own constraints and parasitics (the
top reads the tile's FF timing view). A path that
ends at an SRAM pin is an SRAM input, one that ends at a scan input (or
starts or ends at a block's scan port) is a scan link, one that starts at a
port is an input port, one that ends or starts at a tile's pin is a tile
port, and the rest are register to register. Area is the cells' own, in um2.

==============================  ======  =====  ======  ========  =========
Class, top                      HB      BUF    Cells   Area      Path ends
==============================  ======  =====  ======  ========  =========
SRAM inputs                     1,397   1,255  2,652   206.2     1,122
Scan links                      4,327   1,694  6,021   421.9     3,116
Input ports, zero min delay     3,543   617    4,160   321.6     1,043
Tile ports, into a tile         0       1      1       0.1       1
Tile ports, out of a tile       1,393   36     1,429   96.8      497
Other register to register      1,142   795    1,937   131.6     1,023
No hold path in this mode       0       2      2       0.2       0
Total                           11,802  4,400  16,202  1,178.4
==============================  ======  =====  ======  ========  =========

==============================  =====  =====  =====  ========  =========
Class, tile (each of eight)     HB     BUF    Cells  Area      Path ends
==============================  =====  =====  =====  ========  =========
Scan links                      0      56     56     4.1       53
Tile ports, into a tile         0      439    439    37.9      167
Total                           0      495    495    42.0
==============================  =====  =====  =====  ========  =========

The tile's flow leaves the ``HB`` cells barred, as the platform has them,
so its repair used buffers alone. Its inputs
take 89% of them, since its input budget counts from the tile's mean clock
arrival and its input registers capture about 15 ps after it.

What the requirement comes from
-------------------------------

For each path end the report takes the worst hold path at FF and splits it
into the launch (clock arrival at the start register, early derate, or the
input delay's reference at a port), the capture (clock arrival at the end,
late derate), the library hold time, and the data delay in the delay cells
and outside them. "Required" is what the data must take after the launch,
so it holds the capture minus the launch, the 8 ps uncertainty, the common
path credit and the hold time. Means over the path ends, in ps::

    Class                          Launch  Capture  Hold time  Required  Delay cells  Other data  Slack  Least
    SRAM inputs                     191.8    228.8       50.0      92.6         82.1        58.6   48.1   16.0
    Scan links                      193.8    222.1        6.4      33.2         32.8        36.7   36.3   17.5
    Input ports, zero min delay     193.9    221.2        3.7      39.1         86.4         6.2   53.6   14.4
    Tile ports, out of a tile        98.4    221.8        6.5     135.0         54.8       148.7   68.6   30.2
    Other register to register      194.7    220.4        5.6      33.5         26.3        43.4   36.2   20.4

Scan links are the largest class, 6,021 cells. Their requirement is that of
ordinary registers (33.2 ps against 33.5), but a link is a wire from one
flop's output to the next one's scan input, with nothing in between but the
clock-to-output delay. Without the delay cells the links would keep about
3.5 ps of slack on average. Chains ordered
by leaf buffer would see less skew per link. We did not measure how many
cells that would save.

The input ports take 4,160 cells for 1,043 ports, four a port. Their data
path outside the delay cells is only 6 ps, since the input registers stand
by their pins, and the budget's zero minimum delay counts
from 193.9 ps while the input registers capture at 221.2 ps with the late
derate. The tree could clock the input registers earlier than the mean
arrival and take part of the 27 ps from each of these paths. These paths
end with 53.6 ps of slack on average against the 10 ps margin of the
repair, so about half of their delay is beyond what FF asks in this mode.
We did not find out which stage or mode added it.

The SRAM inputs carry the largest requirement, 92.6 ps, of which 50 ps is
the SRAM's own hold time in its typical-only view. The rest comes from the
clock: the SRAM pins capture at 228.8 ps and the feeder registers launch at
191.8 ps, so their clock share is 34.6 ps against 19.9 ps for ordinary
registers. The tree therefore clocks the SRAMs about 15 ps later, relative to
the registers that feed them, than it clocks registers relative to each
other. Taken in proportion to the 82.1 ps that the delay cells give these
paths, clocking the SRAMs that much earlier would save about a fifth of the
2,652 cells, some 500. The tree's settings keep no lead for the SRAMs now,
and an earlier trial with a lead of one level clocked them 20 ps ahead of the
delay line's registers at SS. The tree is the block's own, so the block
takes that up itself: release 1.1 feeds the SRAMs' clock buffers one level
above the leaves (runs/azalea_cpr_recovery_1.rst).

The tile ports out of a tile show a large "Required" only because the
tile's timing view counts its own clock tree inside the data path. Measured
against the tile's registers, their margin is that of the flat check above.

Not checked
-----------

* The delay cells were classed in the functional mode only. The shift-mode
  hold repair on the routed top also added cells, and those that serve a
  path in both modes are classed by the functional one. Two cells have no
  hold path in the functional mode at all.
* The classes are taken from the worst path through each cell. A cell on a
  net that reaches several classes counts once, in the class of that path.
* The saving at the SRAMs is an estimate in proportion, not a rebuilt
  tree, and rests on the SRAM's typical-only timing view.
* Flat timing was run on the existing build alone. The fast-corner figures
  of one session and two sessions were compared on this build only.
