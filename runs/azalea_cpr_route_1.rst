azalea_cpr from placement to GDS
================================

The placed top went through the clock tree, global and detailed routing, a
timing ECO in each mode, the final stage, the GDS merge and the views for the
level above, all on the views of the routed tile. These runs decided the
clock tree, the routing capacity, the notch edges, the ECO, the order of the
scan chains and the via stacks of the grid. The last build is
``make top-final top-views``, with the GDS written as the section GDS
describes. It took 4 minutes 47 seconds from the power grid to the final stage.

Clock tree
----------

One tree starts at the ``clk`` pin on the notch's west edge beside the inner
corner. It reaches the eight tiles' clock pins, the six advance gates (delay
line, feeder, phase network, pilot check, slip estimator and output stage)
and the ungated registers of the input stage, reset control and APB block.
The tiles' pins count with the tree inside the tile that their views give
(158 ps at SS, 93 ps at FF), so the tree reaches them about 160 ps ahead of
the top's registers. The estimates take M5's resistance for clock wires, the
routes use M5 to M7, and the skew bound is 30 ps. ``apb_clk`` has its own
tree of 9 buffers for its 63 flops.

The SRAMs' clock pins come off the delay line's gated clock before the tree is
built, so the tree builder can't put them on one macro tree with the tiles.
Afterwards each SRAM gets a ``BUFx4`` of its own, fed one level above the input
of the nearest leaf buffer under the delay line's gate. Fed at the leaf level
(the first trial) the SRAMs came 30 ps after the delay line's registers at
SS, since the buffer drives the SRAM's 25 fF. One level up they come level
with them, which keeps the SRAMs behind the advance gate as DR-3 asks.

Final arrival of the rising edge, from our own report::

    SS registers 13958  min  451.4  mean  465.7  max  487.0  spread  35.6 ps
    SS srams         8  min  454.5  mean  463.1  max  470.8  spread  16.2 ps
    SS tile_pins     8  min  300.6  mean  309.0  max  325.6  spread  25.0 ps
    FF registers 13958  min  262.0  mean  279.8  max  292.7  spread  30.7 ps
    FF srams         8  min  265.7  mean  271.4  max  275.7  spread  10.0 ps
    FF tile_pins     8  min  179.2  mean  185.1  max  194.6  spread  15.3 ps

The tree is 18 levels deep at its longest. Each gated branch under a unit's
advance gate is seven levels of buffers, and the ungated branch is built as
deep to match it. On placement estimates, larger sink clusters and larger
buffers did not shorten it (latest arrival 499 and 429 ps against 431 ps).

Hold
----

With the tree built, hold missed by up to 58 ps at SS and 42 ps at FF (hold
TNS -54.9 ns over both corners), and hold repair found 4,864 endpoints under
its 10 ps margin. Three groups make up nearly all of them:

- The input registers of the ``eq_`` ports. Their budget counts from the
  mean arrival with a minimum delay of 0, and on a 460 ps tree the 5% derates
  alone part the reference register's early edge from the capture's late
  edge by about 45 ps at SS.
- The SRAMs' write data, which need 50 ps of hold at every corner on each of
  the 2,048 ``wd_in`` pins.
- The scan links between flops under different advance gates, which shift
  mode times and the functional mode does not.

Plain buffers were not enough: the first trial stopped at the repair's
buffer limit after 13,121 buffers with FF hold still at -6 ps. The flow now
lets hold repair take the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
which the platform bars with the other thin cells, and holds a 10 ps margin
at both corners. The final top has 17,004 hold cells among its 76,189 cells
(45,176 after synthesis).

Routing
-------

The trial route at placement keeps margins on every layer (0.3 on M2, 0.1 to
0.15 above). With those margins the global route of the built tree ended 169
gcell edges over, and with smaller ones on M3 to M7 still 32. All of them lay
on the gcell column at x = 17.1 um under tile 1's south-west corner, where
the west strip's wires leave through the 7.2 um gap above the SRAM row, and
every edge had free tracks. A density cap of 20% on that gap at placement
left 26 edges over and cost over 100 ps of placed setup slack, so it was
dropped.
The real global route now takes the tracks as they are (M3 and M5 keep 0.05
for the straps' vias):

==========================================  ============  ===========
Layer margins at global route               Edges over    Tracks over
==========================================  ============  ===========
Trial route's (M2 0.3, M3 0.15 to M7 0.1)   169           179
M2 0.3, M3 0.1, M4 0.05, M5 0.1, M6 0.05    32            40
M2 0.2, M3 0.05, M5 0.05, others 0          12            14
M2 0, M3 0.05, M5 0.05, others 0            0             0
==========================================  ============  ===========

From the final build::

    spine_a 155.5 190.1 190.1 380.2 markers 0 tracks 0
    spine_b 190.1 164.2 380.2 190.1 markers 0 tracks 0
    elsewhere markers 0 tracks 0
    total markers 0 tracks 0

The first detailed route left 20 faults, a short and an end-of-line fault for
each of the ``clk`` and ``fs_`` pins. Those pins end exactly on the notch's
edges, where the notch's routing obstruction begins. The route stage now
steps the obstruction back by 0.1 um on M4 along the west edge and on M5
along the south edge, a strip too narrow to carry a wire. Detailed routing
then ended with no fault, and the ECO routes did too. ASAP7 states no
antenna rules and the kit has no diode, so the antenna check finds nothing
and there is nothing to repair. Signals stay on M2 to M7, with only M7 over
the tiles.

ECO
---

On the extracted routes, hold at FF fell to -0.3 ps in the first build, and
the sign-off found ten delay cells driving up to 34 fF, over their 23 fF
limit and with 655 ps of slew at SS. It also read
shift-mode hold on ``scan_in[11]`` at -12 ps, since the functional mode
bounds the scan ports without a hold check. The route is now followed by two
ECO passes on the routed database, one per mode, each with fill out,
incremental routes and a detailed route of the touched nets. The functional
pass mends slew and load, then setup and hold, with the delay cells barred.
The shift pass repairs hold on the shift constraints. Together they added
4,262 cells and took 76 s.

Scan order
----------

The sign-off's equivalence checks failed on the tiles' 16 scan inputs, which
the stitching after placement had moved from the ``scan_in`` ports to the
last flop of each of the top's parts. The comparison with the RTL then left
988 registers of the phase network undecided behind them. The inserted scan
can only name ports, so the top's parts now follow the tiles: ``scan_in[c]``
still enters its tile as synthesized, and the tile's ``scan_out`` leads into
the part, whose last flop drives ``scan_out[c]``. Both checks pass. A part
that would end on a synchronizer's first stage puts that flop at its front.

Grid
----

The DRC windows of the first sign-off showed ``M6.W.2`` markers, 106 in 39
windows. The via stacks from the M5 straps to the 1.6 um M8 mesh had M6 pads
1.57 um tall, across M6's direction, where the deck allows 0.64 um. Those
stacks now keep to 7 rows of cuts (0.53 um pads).

GDS
---

The GDS merges the tile's own GDS from the tile flow and the kit's cells. The
platform ships no layout for ``fakeram7_64x256``, so the SRAMs stay empty
cells, and the sign-off takes them as black boxes by their LEF pins. The merge
script stops on any other empty cell, and accepts those that the Makefile
names as ``empty_cells``.

Results
-------

Slacks are in ps. The flow times SS and FF together, and the final stage
adds TT. The sign-off column is from the run on the final layout.

================  =======  =======  ========  ========  =========  =======  ========
Corner and check  Tree     After    Global    Global    Routed,    After    Sign-off
                  built    repair   route     repair    extracted  ECO
================  =======  =======  ========  ========  =========  =======  ========
SS setup          -55.6    +70.5    +69.6     +69.6     +78.3      +78.3    +89.0
SS hold           -58.0    +16.1    +6.8      +16.9     -1.2       +36.5    +36.8
TT setup          -        -        -         -         -          +233.0   +277.0
TT hold           -        -        -         -         -          +22.0    +21.8
FF setup          +297.9   +297.9   +313.4    +304.7    +296.3     +296.2   +331.2
FF hold           -42.0    +10.0    -10.3     +10.1     +3.5       +13.6    +13.3
Shift hold, FF    -        -        -         -         -11.5      -        +13.3
Hold TNS          -54,901  0        -265      0         -          0        -
================  =======  =======  ========  ========  =========  =======  ========

The worst setup path is still in the pilot check's derotator, from
``u_pilot_check.symbol_q[57]`` to ``g_phase[8].u_derotator.u[16]``, and the
worst hold path is a scan link in the phase network (``center_cost[833]`` to
``center_cost[834]``).

=============================  ==========================
Figure                         Final top
=============================  ==========================
Cells (logic, no fill or tap)  76,189, of them 17,004 hold
Clock buffers                  985 (clk), 9 (apb_clk)
SLVT share                     1.8%
Utilization                    40% of the 378 um square core
Global route overflow          0, spines 0 and 0
Router faults                  0
Antenna violations             0
Insertion, SS (latest)         487 ps
Register skew, SS and FF       35.6 ps, 30.7 ps
Tile registers (pin + view)    459 to 484 ps at SS
=============================  ==========================

Sign-off
--------

The first whole sign-off ran on the build before the changes to the scan
order and the grid, and was stopped after 40 minutes of DRC with 39 of its
305 windows done. By then it had failed ``structure``, ``crossings``,
``equiv``, ``rtl`` and ``ir`` and passed 19 checks, ``bench``, ``power``,
``lvs``, ``routing``, ``clocks`` and ``slack`` among them. The final layout
was then checked in two runs at 4 threads each, all groups that the layout
touches in one (``--record``, 53 minutes) and ``drc`` alone in the other.

==============  ======  ===============================================
Check           Result  Figure or cause
==============  ======  ===============================================
slack           pass    setup +89.0 ps (SS), hold +13.3 ps (FF)
clocks          pass    latency 470 ps, skew 43.1 ps, port skew 18.9 ps,
                        clock slew 27.8 ps
electrical      pass
equiv, rtl      pass    997 of 46,754 points rest on random cycles
gatesim, bench  pass
power           pass    169 mW, 113 mW of it in the tiles and SRAMs
routing, lvs    pass    776,040 vias, 1.38 m of wire
structure       fail    25 unread APB inputs needed an ``[[allow]]`` entry;
                        passes with it (``--only structure,crossings``)
crossings       fail    87 crossings needed ``[[crossing]]`` entries;
                        pass with them in the same later run
ir              fail    VDD 4.89%, VSS 2.56%, against 1.5%
drc             open    the DRC-only run had not finished at landing
==============  ======  ===============================================

The other checks of that run passed too: size, placement, grid, macros,
parasitics, corners, sdc, constrained, exceptions, levels and goals.
``record`` wrote the top's 15 figures to ``runs/signoff.csv``. The misses are
listed in ``signoff/pending``.

Not checked or open
-------------------

- The static drop of the top's grid, 4.89% on VDD and 2.56% on VSS against
  the top's 1.5% share, is not yet diagnosed.
- The DRC verdict on the final GDS was not read. Windows of the DRC-only run
  showed markers beside the via stacks from the M5 straps over the SRAMs to
  M8, and a change to those stacks is drafted but not built or checked.
- The clock tree is over our own budgets: 487 ps of insertion against 400 ps,
  and 35.6 ps of register spread at SS against 30 ps (signoff/pending).
