azalea_cpr: power grid, clock tree and sign-off
===============================================

These runs took the top from the first full pass (``azalea_cpr_route_1.rst``)
to its sign-off. They decided the top's mesh, the via stacks of the grid and
the clock tree's structure. Every build here is ``make top-final top-views
top-gds`` at 4 threads from a clean build folder, on the tile rebuilt the same
way, whose DEF and views matched those of the tile's sign-off run.

Grid and DRC
------------

The DRC-only run on the first pass's last build failed in all its windows on
the via stacks from the tiles' M6 straps to M9::

    fail rule/M7.W.2: 31 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 455 of 'Min. spacing between V6 : 45nm'

Their five columns of wide M6 to M7 cuts stood 34 nm apart under M7 pads
1.58 um wide. They now keep to two columns at a 0.34 um pitch (0.63 um pads,
52 nm apart). Over the SRAMs the 0.216 um M5 straps took three columns of
cuts to M8 and left M7 pads 0.192 um wide, an even multiple of M7's least
width, which the deck bars (``M7.W.3``). Those stacks keep to two columns.

Static drop
-----------

The first pass dropped 4.95% on VDD and 2.55% on VSS (``signoff --only ir``
on its rebuilt layout), against the top's 1.5% share::

    fail drop/VDD: 4.953 % (at most 1.5), 34.7 mV at _054990_ (57.861, 221.13)
    fail drop/VSS: 2.5536 % (at most 1.5), 17.9 mV at rebuffer17899 (10.125, 171.72)

Binned by 5 um, the VDD drop was 15 to 35 mV along the whole 7.2 um gap
between the SRAM row and tiles 1 and 3 (y = 219.6 to 226.8 um), and fell off
down the channels between the SRAMs below it. The mesh's M8 strap over that
gap was trimmed away along both tiles, since the tiles' grid took a halo, so
the gap's rows drew their current along M6 from the ends of the gap. The
worst VSS point lay in the row along the SRAMs' south edge.

We rebuilt the grid of the routed layout in a scratch session, with the
sign-off run's cell powers and layer resistances and the M9 pins as sources,
to try changes in seconds. It read 36.9 mV where sign-off read 34.7. Halving
the M8 pitch alone took VDD to 14.5 mV in a first estimate, and wider M5
straps would have cost M5 tracks in the spine. The fix that held is a set of
three changes, now in the top's grid script:

- M8 at a 10.8 um pitch, its VDD and VSS straps 1.2 um apart and offset so
  that they lie 5.0 to 9.4 um into each pitch. Every macro edge is on the
  2.16 um floorplan step, so each gap between macro rows holds one strap of
  each rail.
- No halo on the tiles' and SRAMs' grids, so that the core's straps and mesh
  run up to the macros.
- A short strap at the end of each row that runs on past its last M5 strap.

=====================  ==========  ==========
Static drop            VDD         VSS
=====================  ==========  ==========
First pass             4.95%       2.55%
Estimate, fixed grid   6.1 mV      5.2 mV
Sign-off, fixed grid   0.80%       0.73%
Final sign-off         1.16%       1.30%
=====================  ==========  ==========

The first three rows leave the tiles' own current out: those ``--only ir``
runs found no sign-off run of the tile in the build folder, and printed the
tiles' supply pins at 0 mV of drop. The final sign-off counts each tile at
the 9.43 mW of its own run, and its worst points are the tiles' supply pins,
which draw through the via stacks from the M9 straps to the tile's M6 straps.
Tiles 2 and 3 read 9.1 mV on VSS and 8.1 mV on VDD, tiles 0 and 1 3.2 and
5.0 mV. The figures follow where the 21.6 um M9 pitch falls on each tile:
two VSS straps cross tiles 2 and 3 whole, three cross tiles 0 and 1. A denser
M9 pitch over the tiles is the next step if the 1.4 mV of margin on VSS must
grow. The worst point among the top's own cells is 5.3 mV.

Clock tree
----------

On the first pass the latest register saw the clock 468 ps after the ``clk``
pin at SS, against the plan's 400 ps, and the registers spread over 41 ps. The
tree report showed two causes:

- Each unit's advance gate stood in the middle of its registers, which cover
  most of the L. The delay line's gate got its clock at 239 ps, and the tree
  below each gate added another 200 to 270 ps.
- Each tile's ``clk`` pin faces a channel or gap without rows. The tree
  reached the pins in eight or nine hops around the tiles, at 270 to 290 ps,
  and the tiles' own trees add 158 ps. Every other branch was padded to match.

With the tiles taken off the tree as a test, the top's registers alone
balanced at 353 to 369 ps. The tree now has the six advance gates 3 um from
the ``clk`` pin, held in place, and each tile gets its own chain of
``BUFx12`` buffers from beside the root through the gaps, strips and spines
to the rows nearest its pin (hops of at most 127 um, 27 buffers in all). The
tree builder leaves the chains alone and feeds each from the root. The tree's
buffers are SLVT, which brought the latest register about 10 ps earlier and
the spread from 23 to 18 ps on estimates. Each SRAM's buffer is
fed at the leaf level under the delay line's gate (a ``BUFx8`` at first, a
``BUFx12f`` in the final tree, as below).

Tried without gain: gates moved but not held (the builder moved them back,
522 ps), gates held with LVT buffers (457 ps), SLVT without the chains
(416 ps routed, 42.7 ps skew), larger root buffers (453 ps), a 50 ps leaf
slew (459 ps) and a 15 ps skew bound (the same tree).

That tree reached 348.6 ps at SS, but its skew was 35.4 ps. Against the
placement estimate of the same tree, the routed trunks of most units took 31
to 43% of their capacitance from neighbouring wires, and those of the output
stage along the south strip only 22%, so the output stage's registers came
15 ps ahead of the phase network's where the estimate had them level. Only
the 52 root-level nets had the tree's double-spacing rule. The rule now goes
on every trunk level (206 nets, leaf nets without it), and every unit's
trunks take 20 to 28%. That brought the registers' own spread from 31.9 to
23.6 ps. The SRAMs then set the skew, 10.8 ps after the latest register,
since their ``BUFx8`` took 43 to 45 ps into the SRAM's 25 fF clock pin, about
10 ps more than a leaf buffer into its registers. A ``BUFx12f`` takes 30 to
32 ps. The router's own clock repair on the routed tree made the skew worse
in each round and undid them.

Final arrival of the rising edge, from our own report::

    SS registers 13958  min  312.8  mean  327.2  max  337.0  spread  24.2 ps
    SS srams         8  min  329.0  mean  332.8  max  337.3  spread   8.3 ps
    SS tile_pins     8  min  153.5  mean  167.4  max  182.8  spread  29.3 ps
    FF registers 13958  min  196.0  mean  209.1  max  218.3  spread  22.3 ps
    FF srams         8  min  212.8  mean  215.2  max  218.8  spread   5.9 ps
    FF tile_pins     8  min  100.5  mean  112.8  max  126.0  spread  25.5 ps

===========================  ===========  =============  ==========
Clock figure (routed, ps)    First pass   Gates, chains  Final
===========================  ===========  =============  ==========
Insertion, SS / FF           468 / 288    349 / 224      337 / 219
Skew, SS / FF                41.5 / 37.9  35.4 / 25.2    24.5 / 22.7
Tiles' registers, SS / FF    19.7 / 17.3  26.8 / 24.2    26.8 / 23.8
Setup SS, hold FF (final)    -            +72.1, +13.4   +73.5, +13.3
===========================  ===========  =============  ==========

The first pass's figures are from its scripts rebuilt in a build folder of
their own. The skew and insertion include the SRAMs. All three columns are
from the project's clock check (``make check-clocks CHECK_STAGE=7_final``).

Timing through the stages
-------------------------

===============  =======  =======  =========  ==========  =======  =======
Slack (ps)       Tree     After    Global     After       Before   Final
                 built    repair   route      its repair  ECO
===============  =======  =======  =========  ==========  =======  =======
SS setup         -74.6    +63.8    +65.3      +64.8       +73.5    +73.5
SS hold          -40.1    +25.8    -10.4      +31.0       +27.8    +36.3
FF hold          -37.7    +10.1    -20.8      +10.0       +2.8     +13.3
===============  =======  =======  =========  ==========  =======  =======

=============================  ====================================
Figure                         Final top
=============================  ====================================
Cells (no fill or tap)         74,359, of them 11,802 delay cells
Clock buffers                  806 (``clk`` and ``apb_clk``)
SLVT share                     2.7%
Utilization                    40% of the core
Global route overflow          0, spines 0 and 0
Router faults, antennas        0, 0
=============================  ====================================

Global route congestion
-----------------------

.. image:: azalea_cpr_spine_congestion.png

The picture shows the top's own global route as the route stage leaves it,
after the repair's incremental route (``make top-spine-image``). Each 0.57 um
gcell is colored by the tracks in use on M2 to M7 against their capacity. The
router counts the tracks under a macro's obstructions as used, so over a tile
only M7 is counted and over an SRAM only M5 to M7. The notch is grey, and a
gcell over capacity on any layer would be magenta. There is none.

We drew it from the reference build of commit ``721b6c1``, routed again in a
build folder of its own with the map written. Writing the map left the route
as it was: the ``6_1_global`` and ``6_route`` DEFs came out byte for byte those
of the reference build, with 1,383,296 um of wire and the same slacks after
the repair (SS hold +36.3 ps, FF hold +11.1 ps). The route stage and the
picture print the same figures from the map::

    route: congestion map of 666 x 666 gcells on M2-M7, usage at most 100.0% of capacity, 0 gcells over
    congestion_image azalea_cpr: congestion map of 666 x 666 gcells on M2-M7, usage at most 100.0% of capacity, 0 gcells over
    congestion_image azalea_cpr: spine_a 155.5 190.1 190.1 380.2 usage at most 86.7%, mean 18.8%, 0 gcells over
    congestion_image azalea_cpr: spine_b 190.1 164.2 380.2 190.1 usage at most 86.1%, mean 23.7%, 0 gcells over

The picture in this folder was drawn again from the clean build of commit
``78f5b3e`` (``azalea_cpr_closure_1.rst``), whose map reads the same at most
100.0% and 0 gcells over, with spine A at most 86.7% (mean 19.0%) and spine B
at most 84.7% (mean 23.5%).

The 100% is that of blocked tracks. The full gcells left in the picture lie
inside the tiles, where the via stacks of the supply mesh take M7, and along
macro edges, whose gcells reach over the outline.

The earlier picture came from a second global route of the placed top with
its clock tree (``5_cts``), in OpenROAD, capped at 12 passes and with the
clock tree's spacing rule removed. That route ended with 776 gcell edges over,
and the red channels and hub in it were its own, not those of the route that
was signed off.

=====================  ==============================  ==============================
Congestion picture     Earlier                         Now
=====================  ==============================  ==============================
Route drawn            second route of ``5_cts``,      the route stage's, after the
                       12 passes, no spacing rule      repair's incremental route
Over capacity          776 gcell edges                 0 gcells on any layer
Spine A, spine B       orange to red in places         at most 86.7% and 86.1%
=====================  ==============================  ==============================

Flat timing
-----------

The project's flat timing check (``make check-flat CHECK_STAGE=7_final``)
times the routed top with each tile's routed netlist and parasitics in
place. It passes at both corners. The worst flat paths are a tile's own
derotator path at SS (+32.9 ps) and a scan link inside a tile at FF
(+10.4 ps hold). Through the center, worst per tile:

========  ============  ===========
Tile      Setup, SS     Hold, FF
========  ============  ===========
u_tile_0  300.3         78.4
u_tile_1  430.5         33.4
u_tile_2  425.2         28.1
u_tile_3  480.6         28.7
u_tile_4  379.8         28.2
u_tile_5  469.7         29.9
u_tile_6  573.0         28.1
u_tile_7  397.3         30.9
========  ============  ===========

The SLVT check reads 2.7% of the top's 74,359 cells, 10.9% of the tile's
19,340 and 8.2% of all 229,079, and the spine check reads no overflow in
either band on the final global route.

Sign-off
--------

The tile's sign-off ran first on its rebuilt layout (25 minutes at 4
threads) and passed every check with the figures of its first run: setup
+40.8 ps at SS, hold +10.0 ps at FF, drop 0.25%, 9.43 mW. The top's run
(``signoff run signoff/azalea_cpr.toml -j 12 --record``) took 60 minutes, the
DRC windows most of it::

    PASS  slack        36 of 36 items passed, 397 s
    PASS  ir           2 of 2 items passed, 1187 s
    PASS  routing      6 of 6 items passed, 1323 s
    PASS  clocks       16 of 16 items passed, 2184 s
    PASS  drc          3 of 3 items passed, 3570 s
            note: the deck ran on 305 of the die's 1521 windows; --seed draws others
            note: 130464 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PASS azalea_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================  ========================================================
Check               Figure
==================  ========================================================
slack               setup +81.7 ps (SS), hold +13.1 ps (FF, both modes)
clocks              latency 330 ps, skew 28.8 ps, port skew 13.0 ps,
                    clock slew 31.3 ps
power               169.5 mW, 113.2 mW of it in the tiles and SRAMs
ir                  VDD 1.16%, VSS 1.30% (9.1 mV), against 1.5%
routing             794,044 vias, 1.39 m of wire, no router fault
drc                 no marker outside the stock classes, in 305 windows
coverage, mutants   lines 100%, branches 97.0%; mutants 96.7%
bench, goals        64 symbols per cycle, latency 23 cycles
==================  ========================================================

Every other check passed too: size, placement, structure, design, grid,
crossings, macros, equiv, parasitics, electrical, corners, gatesim, rtl, lvs,
exceptions, constrained, sdc and levels. The project's own checks on the
same build passed: the scan shift through all 17 chains of the final top
netlist and both of the tile's (``make final-scan``), the four-state
simulation, the clock, SLVT, spine and flat timing checks above, and the
drop of both levels together, 1.56% against 3% per rail (``make check-ir``).

An earlier full run on the build with the first tree change (before the
spacing rule on every trunk) was stopped after 21 of its checks had passed,
DRC not yet among them, when the final tree was ready.

Not checked or open
-------------------

- The clock check at the clock tree stage reads the stage's parasitics, which
  hold no clock nets, so it times the tree as ideal wires. Only its routed
  figures are used.
- The top's views for the level above were written and not read back by any
  design.
- The DRC reads a fifth of the die's windows, drawn by the wires they hold;
  the rest were not checked. A DRC-only run on the build before the tree
  change was stopped after 104 of its 305 windows. By our own reading of
  its marker files, every marker inside a window lay in the stock classes.
- The congestion picture shows the route stage's global route. The two ECO
  passes route the nets that they change again, and those routes are not in
  it. A route stage that stops on overflow leaves its map in ``reports/`` but
  no picture.
- ``make signoff`` was not run as one command. Its steps were run one by one
  on the same build folder: the tile to GDS and views, the tile's sign-off,
  the top to GDS and views, the top's sign-off, the four-state simulation,
  the final scan shift and the checks.
